# Slack of a round's database with one corner loaded, as sign-off judges it

# With both corners in one session, the port budgets' reference register is the one nearest the
# mean clock arrival at every corner, and the fast corner's budgets then count from another
# register than sign-off's, which loads one corner at a time. The round decides on repair here.
suppress_msg 1212
set corner $::env(JUDGE_CORNER)
read_db $::env(JUDGE_ODB)
foreach library $::env(JUDGE_LIBS) { read_liberty $library }
read_spef $::env(JUDGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(JUDGE_SDC)
set_propagated_clock [all_clocks]
puts [format "judge %s setup WNS %.2f TNS %.2f hold WNS %.2f TNS %.2f" $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 2
