# Timing-driven placement weighs nets as in functional mode, where scan_en
# is held low. The flow leaves it free for hold repair after the tree.
set_case_analysis 0 [get_ports scan_en]
