# Take one spare input off its cluster's tie net in a DEF
# usage: tclsh tests/untie_spare.tcl IN.def OUT.def

lassign $argv in_file out_file
set untied {}
set in [open $in_file]
set out [open $out_file w]
while {[gets $in line] >= 0} {
    # Drop the first spare pin of the first tie net
    if {$untied eq {} && [regexp {^\s*- spare_\S+_low\s} $line]} {
        if {[regexp {\( (spare_\S+_\d+) (\S+) \)} $line found cell pin]} {
            set line [string map [list $found {}] $line]
            set untied $cell/$pin
        }
    }
    puts $out $line
}
close $in
close $out

if {$untied eq {}} {
    puts "untie_spare: no spare pin on a tie net in $in_file"
    exit 1
}
puts "untie_spare: took $untied off its tie net in $out_file"
