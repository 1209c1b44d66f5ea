# NETLIST OF A STAGE
# Scan is stitched in the database only, so the checks read the netlist
# written from it.
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
