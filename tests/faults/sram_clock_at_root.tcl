# SRAM clocked from the top of the tree, for the clock check

source flow/common.tcl
read_libraries SS
set source [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build_dir/final.odb"}]
set target [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : $source}]
read_db $source

# Walk up from the fifth bank's clock pin to the first buffer after the port
set bank [lindex [macros_of fakeram7_256x32] 4]
set pin [$bank findITerm clk]
set net [$pin getNet]
while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "[$net getName] has no driver below the clock port"
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {[llength [$above getBTerms]]} {
        break
    }
    set net $above
}

# Move the clock pin onto that net
puts "Moving the clock pin of [$bank getName] from [[$pin getNet] getName] to [$net getName]"
$pin disconnect
$pin connect $net

write_db $target
