# ----------------------------------------------------------------------
# clock_offsets.tcl  Planned offsets of the scheduled clock groups
# ----------------------------------------------------------------------

# Offset of each group against the nominal core_clk latency in ps. The
# slow corner holds the targets of flow/clock_plan.tcl. The typical and
# fast values scale them by each group's own chain, as measured at SS, TT
# and FF on the tree stage of run 3 (make clock-measure).
set ::clock_group_plan {
  outbound_macros  {SS  -70.0 TT  -54.9 FF  -47.6}
  inbound_macros   {SS  -70.0 TT  -57.3 FF  -52.1}
  outbound_loop    {SS  -30.0 TT  -21.2 FF  -16.5}
  inbound_loop     {SS  -30.0 TT  -19.6 FF  -14.7}
}
