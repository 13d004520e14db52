# Kenora-EC layout constraints

source constraints/kenora_ec_func.sdc

# Free the test inputs again in synthesis and layout, so that repair buffers the scan
# enable and fixes hold on the shift paths. Sign-off holds them in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
