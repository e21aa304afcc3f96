# M8 and M9 resistance for the drop analysis of the final report
#
# The platform gives the two top layers no resistance, which stops the grid analysis (PSM-0021).
# The values are those of the extraction rules, in kohm per um.

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
