# svc functional mode

# Sample clock
set sample_period 11.111
create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
set_clock_uncertainty -setup [expr {0.03 * $sample_period}] [get_clocks sample_clk]
set_clock_uncertainty -hold 0.050 [get_clocks sample_clk]

# Fabric clock
set fabric_period 20.0
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.050 [get_clocks fabric_clk]

# Test controls
# Hold test_mode at 0 so that the sample reset comes from its synchroniser, as in operation.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::svc_scan_free] || !$::svc_scan_free} {
    # Hold scan_en at 0 so that every flip-flop takes its functional data. The layout flow sets
    # svc_scan_free to leave scan_en timed, so that the shift paths get hold repair too.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers, loads and derates
source [file join [file dirname [info script]] svc_common.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sample_outside [at_mean_arrival sample_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# ADC streams
set adc_inputs [get_ports adc_*]
set_input_delay {*}$sample_outside -max 5.0 $adc_inputs
set_input_delay {*}$sample_outside -min 0.0 $adc_inputs

# Sweep control
set sweep_inputs [get_ports sweep_*]
set_input_delay {*}$sample_outside -max 4.4 $sweep_inputs
set_input_delay {*}$sample_outside -min 0.0 $sweep_inputs

# Trace averager
set trace_outputs [get_ports trace_*]
set_output_delay {*}$sample_outside -max 4.4 $trace_outputs
set_output_delay {*}$sample_outside -min 0.0 $trace_outputs

# AHB slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric_outside -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Fabric reset
# The bus releases fabric_rst_n on a fabric_clk edge, so it is timed like the AHB inputs and its
# recovery and removal are checked.
set_input_delay {*}$fabric_outside -max 10.0 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports fabric_rst_n]

# Scan ports
# In operation scan_in reaches only the scan data pins and scan_out follows the last flip-flop of
# its chain, so each port is timed on the clock of its chain. Chains 0 to 14 hold sample-domain
# flip-flops and chain 15 the fabric domain.
set sample_scan_in {}
set sample_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend sample_scan_in [get_ports "scan_in\[$chain\]"]
    lappend sample_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$sample_outside -max 2.0 $sample_scan_in
set_input_delay {*}$sample_outside -min 0.0 $sample_scan_in
set_output_delay {*}$sample_outside -max 2.0 $sample_scan_out
set_output_delay {*}$sample_outside -min 0.0 $sample_scan_out
set_input_delay {*}$fabric_outside -max 2.0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 2.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[15]}]

# Scan enable for the layout flow
if {[info exists ::svc_scan_free] && $::svc_scan_free} {
    foreach outside [list $sample_outside $fabric_outside] {
        set_input_delay {*}$outside -max 2.0 -add_delay [get_ports scan_en]
        set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
    }
    # Drop setup from scan_en in this mode. The chip holds it at 0 in operation, which sign-off
    # times by case analysis, and its setup is checked in the shift mode, so here it is timed
    # only for hold repair.
    set_false_path -setup -from [get_ports scan_en]
}

# Sample reset
# Bound every path from the asynchronous sample reset pin to one sample period. In operation the
# pin feeds only the first stages of its synchronisers, one in each domain.
set_max_delay $sample_period -ignore_clock_latency -from [get_ports sample_rst_n]
# Drop hold on the sample reset pin, since the synchronisers take any arrival.
set_false_path -hold -from [get_ports sample_rst_n]

# Clock crossings
# Bound every path from the sample domain into the fabric domain to one sample period. These are
# the handshake acknowledges, returned state and read data, which a synchroniser qualifies, so the
# bound keeps the bits of a word together.
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
# Drop hold from the sample domain into the fabric domain, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
# Bound every path from the fabric domain into the sample domain to one sample period. These are
# the requests, held settings and held coefficient words, which the handshake qualifies.
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
# Drop hold from the fabric domain into the sample domain, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
