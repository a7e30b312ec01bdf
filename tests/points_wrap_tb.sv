// POINTS wrap testbench

`timescale 1ns/1ps

module points_wrap_tb;

    localparam real SAMPLE_PERIOD = 11.111;
    localparam real FABRIC_PERIOD = 20.0;
    localparam real TURN = 6.283185307179586;
    localparam logic [31:0] PRESET = 32'hFFFF_FFF8;
    localparam int WRAP_POINTS = 24;

    int failures = 0;
    longint points_seen = 0;

    // Clocks, asynchronous to each other
    logic sample_clk = 1'b0;
    logic fabric_clk = 1'b0;
    always #(SAMPLE_PERIOD / 2) sample_clk = ~sample_clk;
    initial begin
        #3.7;
        forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
    end

    logic sample_rst_n = 1'b0;
    logic fabric_rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;

    logic [13:0] adc_ref_short_i = '0;
    logic [13:0] adc_ref_short_q = '0;
    logic [13:0] adc_ref_long_i = '0;
    logic [13:0] adc_ref_long_q = '0;
    logic [13:0] adc_det0 = '0;
    logic [13:0] adc_det1 = '0;
    logic [13:0] adc_det2 = '0;
    logic [13:0] adc_det3 = '0;
    logic sweep_start = 1'b0;
    logic sweep_dir = 1'b0;

    logic ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = '0;
    logic ahb_hwrite = 1'b0;
    logic [2:0] ahb_hsize = 3'd2;
    logic [2:0] ahb_hburst = '0;
    logic [3:0] ahb_hprot = '0;
    logic [31:0] ahb_hwdata = '0;
    wire ahb_hready;
    wire ahb_hreadyout;
    wire [31:0] ahb_hrdata;
    wire ahb_hresp;

    wire trace_valid;
    wire [15:0] trace_index;
    wire [31:0] trace_point0;
    wire [31:0] trace_point1;
    wire [31:0] trace_point2;
    wire [31:0] trace_point3;
    wire [3:0] trace_flags;

    assign ahb_hready = ahb_hreadyout;

    svc dut (.*);

    // Reference phases in turns, the coarse one at 1/32 of the fine one for RATIO 0x2000
    real fine = 0.0;
    real step = 0.0;

    always @(negedge sample_clk) begin
        fine = fine + step;
        adc_ref_long_i <= 14'(int'(6000.0 * $cos(fine * TURN)));
        adc_ref_long_q <= 14'(int'(6000.0 * $sin(fine * TURN)));
        adc_ref_short_i <= 14'(int'(6000.0 * $cos(fine / 32.0 * TURN)));
        adc_ref_short_q <= 14'(int'(6000.0 * $sin(fine / 32.0 * TURN)));
    end

    always @(posedge sample_clk)
        if (trace_valid === 1'b1)
            points_seen++;

    // Single AHB transfers
    task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output bit error);
        @(negedge fabric_clk);
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        @(posedge fabric_clk);
        @(negedge fabric_clk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = data;
        @(posedge fabric_clk);
        while (ahb_hreadyout !== 1'b1) @(posedge fabric_clk);
        read_data = ahb_hrdata;
        error = ahb_hresp;
    endtask

    task automatic write_register(logic [11:0] address, logic [31:0] data);
        logic [31:0] ignored;
        bit error;
        transfer(1'b1, address, data, ignored, error);
        if (error) begin
            failures++;
            $display("points-wrap: write of %h to %h got ERROR", data, address);
        end
    endtask

    task automatic expect_points(logic [31:0] value, string when);
        logic [31:0] read_data;
        bit error;
        transfer(1'b0, 12'h008, 32'h0, read_data, error);
        if (error || read_data !== value) begin
            failures++;
            $display("points-wrap: POINTS %s read %h%s, expected %h", when, read_data, error ? " with ERROR" : "", value);
        end else begin
            $display("points-wrap: POINTS %s reads %h", when, read_data);
        end
    endtask

    // Move until a number of points have left, then rest until the pipeline is empty
    task automatic move_for(longint count);
        longint target;
        target = points_seen + count;
        step = 0.3;
        while (points_seen < target) @(posedge sample_clk);
        step = 0.0;
        repeat (80) @(posedge sample_clk);
    endtask

    initial begin
        #2_000_000;
        $display("points-wrap: watchdog");
        $display("POINTS WRAP FAIL");
        $error("points-wrap: watchdog");
        $finish;
    end

    initial begin
        logic [31:0] preset_points;

        // Reset both domains, then start at the default pitch of a quarter turn
        repeat (6) @(posedge sample_clk);
        #1 sample_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        repeat (10) @(posedge sample_clk);
        write_register(12'h000, 32'h1);
        repeat (10) @(posedge sample_clk);
        @(negedge sample_clk);
        sweep_start <= 1'b1;
        @(negedge sample_clk);
        sweep_start <= 1'b0;

        // Count some points through the ports first
        move_for(40);
        expect_points(32'(points_seen), "after the first points");

        // Preset the counter in simulation, since 2^32 points would take 48 s of sample time
        @(negedge sample_clk);
        force dut.u_cdc.points = PRESET;
        @(negedge sample_clk);
        release dut.u_cdc.points;
        $display("points-wrap: counter preset to %h with the corrector at rest", PRESET);
        expect_points(PRESET, "after the preset");

        // Pass the wrap
        preset_points = 32'(points_seen);
        move_for(WRAP_POINTS);
        expect_points(PRESET + 32'(points_seen) - preset_points, $sformatf("%0d points after the preset", points_seen - preset_points));

        if (points_seen - preset_points < 64'h1_0000_0000 - longint'(PRESET)) begin
            failures++;
            $display("points-wrap: only %0d points after the preset, too few to wrap", points_seen - preset_points);
        end
        $display("points-wrap: %0d points in all, %0d failures", points_seen, failures);
        if (failures == 0) begin
            $display("POINTS WRAP PASS");
        end else begin
            $display("POINTS WRAP FAIL");
            $error("points-wrap: %0d failures", failures);
        end
        $finish;
    end

endmodule
