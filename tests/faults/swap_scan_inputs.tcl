# Two swapped scan inputs for the scan shift check

source flow/common.tcl
set source $::env(CHECK_ODB)
set target $::env(FAULT_ODB)
set order_file [open $::env(SCAN_ORDER)]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $source
set block [ord::get_db_block]

# List chain 3 in shift order
set chain {}
while {[gets $order_file line] >= 0} {
    if {[regexp {^3 (.+)$} $line -> name]} {
        lappend chain $name
    }
}
close $order_file

# Swap the scan inputs of its 100th and 300th flops
# The chain then runs through flops 0 to 99 and 300 to the end, and flops
# 100 to 299 close into a loop of their own.
set early [$block findInst [lindex $chain 100]]
set late [$block findInst [lindex $chain 300]]
set early_net [[$early findITerm SI] getNet]
set late_net [[$late findITerm SI] getNet]
[$early findITerm SI] disconnect
[$late findITerm SI] disconnect
[$early findITerm SI] connect $late_net
[$late findITerm SI] connect $early_net
puts "Swapped the scan inputs of [$early getName] and [$late getName] in chain 3 of [llength $chain] flops"

write_db $target
