# Supply layers for the final report's drop analysis

# The platform gives M8 and M9 no resistance, and the analysis refuses to run without it (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
