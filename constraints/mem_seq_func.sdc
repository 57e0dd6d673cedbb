# ============================================================================
# mem_seq_func.sdc: sequencer functional mode
# ============================================================================

source constraints/mem_seq.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds both test inputs low
set_case_analysis 0 [sequencer_ports scan_en]
set_case_analysis 0 [sequencer_ports test_mode]
