# The partition's RTL modules, read by its synthesis (config.mk) and by the
# synthesis rule in flow/flow.mk, so that a change to the top's RTL alone
# does not synthesise the partition again.
BRANCH_MODULES = lemhi_pkg clock_gate sync_2ff reset_sync table_index gain_tables \
  complex_mult branch_combiner dac_fifo dpd_branch
