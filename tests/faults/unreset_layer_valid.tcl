# Layer valid flop without reset for the reset check

source flow/common.tcl
set source $::env(CHECK_ODB)
set target $::env(FAULT_ODB)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $source
set block [ord::get_db_block]
set db [ord::get_db]

# Follow m_layer_tvalid back through buffers and inverters to its flop
set net [[$block findBTerm m_layer_tvalid] getNet]
set flop "NULL"
while {$flop eq "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "m_layer_tvalid has no flop behind it"
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
        set flop $driver
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$driver findITerm A] getNet]
    } else {
        error "m_layer_tvalid is driven by $master"
    }
}

# Feed the flop its own state through an inverter in place of its reset logic
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] fault_hold_inverter]
set hold_net [odb::dbNet_create $block fault_hold]
[$inverter findITerm A] connect [[$flop findITerm QN] getNet]
[$inverter findITerm Y] connect $hold_net
[$flop findITerm D] disconnect
[$flop findITerm D] connect $hold_net
puts "Holding [$flop getName] on its own state, without reset, behind m_layer_tvalid"

write_db $target
