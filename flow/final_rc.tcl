# M8 AND M9 RESISTANCE
# The platform gives the top two layers no resistance, which stops the power
# grid analysis of the final report. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
