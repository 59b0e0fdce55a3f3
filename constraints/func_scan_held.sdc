# functional mode at signoff: scan_en is low. The flow leaves it free so that
# repair sees the shift paths, and its tree, which reaches every scan flop
# and clock gate of every level, is not a functional path
set_case_analysis 0 [get_ports scan_en]
