# The cells' own layouts merged into the stage's GDS. Cells that match
# gds_allow_empty have an abstract only and stay empty.
if {[info exists gds_allow_empty]} {
  write_gds -tech $gds_tech -cells $cell_layouts -allow_empty $gds_allow_empty $gds_file
} else {
  write_gds -tech $gds_tech -cells $cell_layouts $gds_file
}
