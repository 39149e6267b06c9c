# Shift enable left free in the flow

# Functional mode holds scan_en low, but the flow must also see the shift paths, so that they get
# hold repair and the enable gets buffered. Sign-off times each mode with its own constraints.
unset_case_analysis [get_ports scan_en]
