# MALABO-FTR flow settings

package require json

set design malabo_ftr
set build_dir build/$design
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read the design description
set design_file [open design.json]
set design_info [json::json2dict [read $design_file]]
close $design_file
set rtl_files [dict get $design_info files]
set rtl_include [dict get $design_info inc]

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set vt_flavors {L R SL}
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavors { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram7_256x32 fakeram_256x128}
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

# Liberty by corner: SS (WC) 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
proc corner_libs {corner} {
    global lib_dir vt_flavors
    set files {}
    foreach vt $vt_flavors {
        set tag [dict get {L LVT R RVT SL SLVT} $vt]
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $tag $corner]
        }
    }
    return $files
}
set supply_volts {SS 0.63 TT 0.70 FF 0.77}

# Synthesis
set synth_corner SS
set clock_period_ps 1000
# DFFHQx4 has no scan twin, so flops must map to DFFHQN*, whose twin is SDFH*.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set keep_modules {lane bank_read_crossbar bank_write_crossbar coefficient_store slope_ingest layer_egress sequencer register_block}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}

# Floorplan
set site asap7sc7p5t
set start_utilization 0.52
set aspect_ratio 1.4
set core_margin 2.16
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.16

# Macro placement
set bank_channel 11.64
set bank_pair_gap 8.1
# Common multiple of a row pair (0.54 um) and the M4 pitch (0.048 um)
set macro_pitch 2.16
set minimum_row_width 3.0
set coefficient_channel 20.0

# M7 keep-out and power straps share one period
set stripe_period 9.6
set keep_out_width 3.2
# M9 pairs per period (VDD left edge, width, gap to the VSS strap)
# One pair of 1.8 um straps, 1.0 um apart, in each gap between the keep-outs.
# Three pairs (0.3, 0.9 and 0.3 um wide) put a via stack of each net under
# every strap at every rail, six stack columns a period, and the router left
# a third of its markers of run rel-3 against those stacks.
set strap_pairs {{4.1 1.8 1.0}}
# The M8 straps repeat every eleven row pairs (5.94 um). Over the logic the
# landings of the VSS stacks are centred on the multiples of 0.54 um and those
# of VDD half a row pair higher, so with the VSS strap half a period above the
# VDD strap each strap meets the other net's landings alike: its bottom edge
# stands 0.2 um and its top edge 0.34 um above such a landing's centre, and
# no hole or landing comes within 50 nm of an edge. Neighbouring straps stand
# 1.21 um apart, over the 1 um that the deck asks beside long edges. At a
# 5.6 um pitch the edges drifted across the landings, and the deck's minimum
# feature length and spacing failed where a hole or landing came within 40 nm
# of an edge (M8.L.1 and M8.S.1 in run rel-4's sign-off). Over the SRAMs the
# landings follow the macros' pins; there the holes and joins of the power
# grid stage keep the edges clean.
set m8_pitch 5.94
set m8_width 1.76
set m8_vdd_offset 1.62
# Shortest step left in a strap's edge by a hole or a joined landing
set m8_step 0.05
# A hole in an M8 strap around the other net's stack stands 0.13 um clear of
# it. At 0.05 um the deck's spacing rules for short M8 edges (60 nm for edges
# of 60 to 80 nm, 80 nm for 80 to 120 nm, 120 nm up to 500 nm) failed at
# sign-off of run rel-3 (M8.S.4 and M8.S.5).
set m8_clearance 0.13
set bump_pitch 40.0
set pad_size 16.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5

# Placement
# Target density of global placement. At 0.60 lane 0's densest 5 um
# windows held up to 477 signal pins after the global route (40 windows
# over 400, mean 247), where every detailed route since close-1 left its
# last markers; at 0.55 the worst held 443 and 13 windows were over 400,
# setup after global route repair was +0.2 ps against +1.9, and the
# detailed route had no marker after its tenth round, in 1 h 21 min
# against close-1's 21 rounds, 2 h 23 min and one marker (run pd-1).
set place_density 0.55
# Fanout limit of the placement repair. The library sets none, and lane
# nets of up to 109 loads came out over the slew limit after the route, so
# that the route fix had to split them behind new buffers (runs close-2 and
# fix-6). With this limit the placement repair buffers 778 nets (runs
# fanout-1 and pd-1).
set place_max_fanout 24
set eco_reserve_density 0.5
set eco_reserve_height 8.1
set setup_repair_passes 10
# Timing-driven placement keeps the bank read and write buses short. Without
# it the read crossbar sat beside one bank group, its nets crossed the die
# twice, and the first global route overflowed by 904 and missed setup by
# 384.5 ps. With it, global placement takes about 7 minutes, and the first
# global route had no overflow and -219.5 ps (run place-7).
set place_timing 1
# Routability-driven placement raised the target density to 0.69 where it
# inflated cells, and the first global route overflowed by 20,035 against
# 6,955 without it (runs floor-5 and floor-4).
set place_routability 0

# Power budget for the drop estimate, in watts
set macro_power {fakeram7_256x32 0.002 fakeram_256x128 0.004}
set signal_activity 0.1

# Clock tree
set timing_corners {SS FF}
# Leaves of at most 20 sinks within 30 um are sized for the 60 ps clock slew
# limit at TT, against 30 sinks within 50 um in run pass-1, whose worst clock
# pin reached 63.8 ps. BUFx4 is left out of the builder's list.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set sram_clock_lead 10
set gate_reach 120
set gate_buffer BUFx12_ASAP7_75t_L
set gate_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set gate_buffer_delay 40
set sram_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_reach 120
set sram_buffer_delay 70
set leaf_tolerance 10
set leaf_rounds 2
set register_reach 25
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set hold_margin 10
# The inputs' hold budget is 0 ps outside from the mean register arrival, so
# an input path's hold slack moves with every clock arrival against that mean.
# Run rel-5's detailed route moved the slope inputs into u_slope_ingest from
# +10.1 ps at FF on the global route's wires to -14.5 ps at sign-off (246
# endpoints, 0.157 ns reference against 0.183 ns capture), and scan_in[0]
# into the ungated branch to -0.3 ps at SS in shift mode. Hold repair at
# global route gives the inputs this much more than hold_margin (ps).
set port_hold_margin 30
# Hold after the detailed route, repaired by flavour swaps alone: each path
# is brought to this slack, slowing only cells that keep the setup reserve.
# Run rel-4 left one shift path at FF -3.6 ps after the route, behind a
# capture leaf whose routed clock came later than its estimate; on rel-4's
# route one swap (the launching register, L to R) took it to +2.5 ps.
set route_hold_target 2.0
set route_hold_setup_reserve 40.0
# Setup after the detailed route, where the resizer's swaps leave a path
# under this slack (ps): its cells go one flavour faster if each keeps the
# hold reserve (ps) at its output. Run close-1's swaps ended at -0.009 ps on
# one endpoint whose path still held R and L cells.
set route_setup_target 2.0
set route_setup_hold_reserve 10.0
# Slew and capacitance are repaired after the tree with this margin (percent)
# under the limits, for the routed wires' detours. Without it, 66 pins came
# out over 320 ps at SS after rel-4's detailed route; with it, rel-4's tree
# got 94 buffers in 46 nets in place of 28 in 16, and the worst of those
# nets (u_coefficient_store/_1237_, 381.6 ps routed) fell from 285 to 218 ps
# on the placed wires.
set design_repair_margin 20
# and again on the global route's wires, closer to the routed ones. At 10%,
# three nets of lane 1 (53 to 88 loads, 30 to 40 um across) came out of run
# rel-5's detailed route up to 340 ps at SS, 18% over the 288 ps that the
# global route's wires had kept them under, and 56 pins failed sign-off.
set route_repair_margin 20

# Global route
# Capacity held back for the detailed router, by layer. A flat 0.25 left most
# of run pass-1's router markers as shorts on M3 and end-of-line spacing on M2,
# the pin layers, so those hold back more. The first global route overflowed
# by 2,360 with a flat 0.25, by 6,955 with 0.45 and 0.35 on M2 and M3 and 0.15
# to 0.2 above, and by 789 with these (run floor-4).
set routing_adjustments {M2 0.35 M3 0.3 M4 0.15 M5 0.15 M6 0.1 M7 0.1}
set congestion_iterations 10
# Resistance-aware layer assignment of the worst 5% of nets took the first
# global route from -219.5 to -21.0 ps at SS (run place-7).
set critical_nets 5

# Detailed route and fill
set route_layers {M2 M7}
# The router stops as soon as no marker is left. Its rounds are bounded only
# so that make signoff ends in one working day: with one supply pair a
# period, seven rounds at 12 threads took 88 minutes and left 46 markers
# (36,883 after the first round, then 11,593, 10,938, 1,340, 221, 73), and
# the rounds after the fifth took 2 to 6 minutes each (run rel-4). Twenty-one
# rounds leave the router fourteen more over the last markers. The ECO's
# route has the same bound: one round left 5,940 markers (run eco-4). Markers
# left after the last round stay in the database and fail sign-off.
set route_rounds 20
set antenna_route_rounds 2
set eco_route_rounds 20
# The ECO edit sizes up the drivers of its new and touched nets whose slew on
# the placement estimate comes within this share (percent) of the limit:
# the routed wires run longer than the estimate, and run eco-7's route
# fix found 113 pins over the limit at SS on the revision's route.
set eco_slew_margin 35
# The ECO's new cells settle at the mean of the cells on their nets of at
# most this many pins
set eco_settle_pins 8
# The route fix stage routes again, in grown guides, the signal nets whose
# wires pass within this distance (um) of each marker that the router left
# (at 0.3 um, 49 nets beside close-2's last marker, two of them clock nets);
# 0 routes the marked nets alone. The nets of the cells within 1 um of
# close-2's last marker in lane 0's densest square brought in long nets and
# left 23 markers after 21 rounds (run fix-4); the marked net alone left 1
# (runs close-2 and fix-5).
set route_fix_window 0.2
# The route fix stage's slew probe reads the extracted route at each of the
# sign-off corners and lists every net with a pin within this share
# (percent) of its slew limit: run close-2's sign-off found a lane 0 net
# at 331 ps at FF that was under the limit at SS, where the probe looked.
set route_fix_corners {SS TT FF}
set route_fix_slew_margin 3
# A listed net with more loads than this, or whose driver has no larger
# size, is split into groups of at most this many loads, each behind a
# buffer of this size in the driver's flavour (close-2: BUFx24 drivers at
# SL with 101 and 88 loads)
set route_fix_split_loads 24
set route_fix_split_buffer BUFx12f
# The guides of the nets that the router's markers name grow by this much
# (um, two global route cells) on every side for the route fix's route
set route_fix_guide_grow 1.14
# Moving the cells beside the route fix's own last markers does not clear
# them: run clear-1 padded the 89 combinational cells within 1 um of
# close-4's five shorts by two sites and legalized them (55 moved, by at
# most 1.1 um), routed their 372 nets again and had 224 markers after 13
# rounds, against 47 for fix-6's route at the same round, so the flow has
# no such round.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
