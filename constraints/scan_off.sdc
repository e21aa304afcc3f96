# Scan off, for the functional mode of either level

# The shift mode times the chains, so functional timing holds the enable at its idle value.
set_case_analysis 0 [get_ports scan_en]
