# ============================================================================
# pre_resize.tcl: test inputs left free for the design repair
# ============================================================================

# scan_en and test_mode stand under case analysis in every mode, so the
# repair would leave their trees unbuffered. They switch on the tester, and
# their slew and load count at sign-off all the same.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
