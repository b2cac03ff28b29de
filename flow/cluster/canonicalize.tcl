# the slang front end hands the slice's generate variable (l) to its black-box instances as a
# parameter, which the netlist readers after synthesis reject
setparam -unset l t:ocu_slice
