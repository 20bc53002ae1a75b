# ============================================================================
# place_post.tcl    Failing-path breakdown after placement
# ============================================================================

report_failing_paths -format tsv -max_count 200 -file $::env(BUILD_DIR)/reports/place_failing.tsv
