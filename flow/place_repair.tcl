# Cells that the repair added join the supply nets
global_connect

# Setup repair on placement parasitics
# Electrical repair alone leaves the synchronized core reset, which reaches about 14,000 flops,
# on a chain of small buffers nearly a period long. The timing repair rebuffers it and the
# other wide nets before legalization.
# CI places without timing and leaves this out, since it judges no slack.
read_sdc $::env(PTE_FLOW_SDC)
estimate_parasitics -placement
if { $::env(GPL_TIMING_DRIVEN) } {
  repair_timing_helper -setup -skip_last_gasp
  global_connect
}
report_worst_slack -max
report_tns
