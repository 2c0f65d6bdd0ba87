# ----------------------------------------------------------------------
# handoff_pin_rename.sed  Abstract LEF with trace_ready renamed
# ----------------------------------------------------------------------

s/^\(  PIN\|  END\) trace_ready$/\1 trace_ready_n/
