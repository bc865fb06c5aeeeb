source $::env(PCU_FUNC_SDC)

# Scan enable stays free in the flow, so that repair sees the shift paths as well. The
# sign-off modes hold it by case analysis. Test mode stays at 0: in shift mode the bypassed
# resets have a 10 ns period, which needs no repair.
unset_case_analysis [get_ports scan_en]

# The sign-off functional mode leaves the scan ports unchecked, and shift mode checks their
# hold. The flow checks them too, so that hold repair reaches the scan inputs' first
# registers and the last registers before the scan outputs.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
