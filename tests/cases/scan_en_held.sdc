# Shift mode with the scan enable held by case analysis, which leaves its tree untimed.
set_case_analysis 1 [get_ports scan_en]
