# gatesyn tools/synth.tcl top=T out=DIR sdc=FILE threads=N [blackbox=M ..] [macro=LIB ..]
#   [param=NAME=VALUE ..] [slvt_price=P] [derate=D] [like=CHOICES] rtl..

set options {}
set sources {}
foreach word $argv {
    if {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        dict lappend options $key $value
    } else {
        lappend sources $word
    }
}
foreach key {top out sdc threads} {
    if {![dict exists $options $key]} { error "synth.tcl: $key= is missing" }
}
foreach key [dict keys $options] {
    if {$key ni {top out sdc threads blackbox macro param slvt_price derate like}} { error "synth.tcl: unknown word $key=" }
}
set top [lindex [dict get $options top] 0]
set out [lindex [dict get $options out] 0]
set sdc [lindex [dict get $options sdc] 0]
set blackboxes [expr {[dict exists $options blackbox] ? [dict get $options blackbox] : {}}]
set macros [expr {[dict exists $options macro] ? [dict get $options macro] : {}}]
set parameters [expr {[dict exists $options param] ? [dict get $options param] : {}}]
set slvt_price [expr {[dict exists $options slvt_price] ? [lindex [dict get $options slvt_price] 0] : 0.25}]
set derate [expr {[dict exists $options derate] ? [lindex [dict get $options derate] 0] : 0.05}]
if {![llength $sources]} { error "synth.tcl: no RTL given" }
file mkdir $out

set_thread_count [lindex [dict get $options threads] 0]

# LIBRARIES
# Slow corner, LVT first so that the time unit is ps; the SRAM views (ns) come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
        if {[llength $found] != 1} { error "synth.tcl: expected one $group $vt SS library, found $found" }
        lappend libraries [lindex $found 0]
    }
}
foreach macro $macros {
    lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}

# The platform's bar on the smallest drive strengths, plus every flop that the
# scan swap after the floorplan could not turn into SDFH (DFFHQx4 and the
# falling-edge flops), latches, the asynchronous flop and scan flops. Clock
# gates are only instantiated, since clock gating stays off.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* DFFASRHQN* SDF*}

# SOURCES
foreach module $blackboxes {
    read_rtl -blackbox $module
}
foreach parameter $parameters {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$sources

# REGISTERS
# Registers keep their names and polarity, constant and equal ones included,
# so that sign-off's RTL check can pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# LAYOUT MARGIN AND VT MIX
# Paths between registers are built 5% longer than the constraints' derate
# gives, for what placement and the clock tree will cost. SLVT twins count
# 25% larger than LVT: the tool's 4% gave 41% SLVT cells on the tile, 10%
# gave 23%, and 25% leaves room under the 28% limit for the layout's repair.
set_layout_estimate -figures [list leak_price $slvt_price derate $derate]

# BUILD
# A metal ECO builds the changed RTL like the released netlist (like=), so
# that the logic it did not change keeps its structure and the equivalence
# check can pair it. Every run writes its own choices for such a later run.
if {[dict exists $options like]} {
    synthesize -stages $out/stages -like [lindex [dict get $options like] 0]
} else {
    synthesize -stages $out/stages
}
report_choices > $out/choices.txt

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 5 -digits 1 > $out/setup.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv

write_netlist -flat $out/synth.v
