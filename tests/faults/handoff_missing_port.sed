# ----------------------------------------------------------------------
# handoff_missing_port.sed  Hand-off SDC naming a port the block lacks
# ----------------------------------------------------------------------

0,/get_ports trace_ready\]/s//get_ports trace_ready_n]/
