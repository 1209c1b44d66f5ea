# gatesyn tools/eco_map.tcl patch=FILE out=FILE masters=CELL,CELL.. [barred=CELL,CELL..] threads=N

set options {}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "eco_map.tcl: unread word $word" }
    dict set options $key $value
}
foreach key {patch out masters threads} {
    if {![dict exists $options $key]} { error "eco_map.tcl: $key= is missing" }
}
set_thread_count [dict get $options threads]

# LIBRARIES
# The spares are LVT cells, so the slow LVT views alone.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]]
    if {[llength $found] != 1} { error "eco_map.tcl: expected one $group LVT SS library, found $found" }
    read_liberty [lindex $found 0]
}

# Only the spare masters of the level; their own dont_use marks are lifted
# too, since a spare may be of a size that the layout's repairs never take.
set_dont_use *
unset_dont_use [split [dict get $options masters] ,]
if {[dict exists $options barred] && [dict get $options barred] ne ""} {
    set_dont_use [split [dict get $options barred] ,]
}

# BUILD
# No clock: the patch is built for area, so that it takes the fewest spares.
read_rtl -top eco_patch [dict get $options patch]
synthesize -goal area
report_cell_usage -flat
write_netlist -flat [dict get $options out]
