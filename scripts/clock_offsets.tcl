# ----------------------------------------------------------------------
# clock_offsets.tcl  Planned offsets of the scheduled clock groups
# ----------------------------------------------------------------------

# Offset of each group against the nominal core_clk latency in ps. The
# slow corner holds the targets of flow/clock_plan.tcl. The typical and
# fast values scale them by each group's own chain, as measured at SS, TT
# and FF with placement estimates on a trial tree stage of the feed-driven
# builder, on the placed database of the trial build in run 5's record.
set ::clock_group_plan {
  outbound_macros  {SS  -70.0 TT  -54.1 FF  -46.2}
  inbound_macros   {SS  -70.0 TT  -52.5 FF  -43.4}
  outbound_loop    {SS  -30.0 TT  -22.4 FF  -19.1}
  inbound_loop     {SS  -30.0 TT  -20.4 FF  -15.9}
}
