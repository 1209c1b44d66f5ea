# The base layers' comparison of the metal-only ECO stage must pass the
# database as read and refuse it once a cell has moved by one site.
source flow/base_layers.tcl
read_db $::env(BASE_LAYERS_DATABASE)
set block [ord::get_db_block]
set placed [base_layers_record $block]

# AS READ
lassign [base_layers_compare $block $placed] count differ
base_layers_refuse $differ
puts "base layers: $count instances unchanged"

# ONE CELL MOVED
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "base layers: no placed standard cell to move"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + $site_width}] $y
puts "base layers: [$moved getName] moved from $x $y by one site of $site_width units"
lassign [base_layers_compare $block $placed] count differ
base_layers_refuse $differ
puts "base layers: the moved cell was not refused"
