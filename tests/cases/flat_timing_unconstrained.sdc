source constraints/banjul_det_func.sdc

# out_valid loses its output delay, so it is left as an unconstrained endpoint.
unset_output_delay -clock clk [get_ports out_valid]
