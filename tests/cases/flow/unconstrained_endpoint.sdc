# A status output left without its budget
unset_output_delay -clock clk [get_ports sh_status_valid]
