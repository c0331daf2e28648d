# the sample inputs lose every timed path, so their budget has none
set_false_path -from [get_ports {sample_valid sample_i* sample_q* sample_chan*}]
