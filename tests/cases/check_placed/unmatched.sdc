# ===========================================================================
# unmatched.sdc -- bad case: a constraint that matches nothing
# ===========================================================================

source constraints/func.sdc

set_false_path -from [get_ports no_such_port]
