# Request budget without the clock arrival

# The 390 ps request budget counted from the clock pin, as if the block had no clock tree
set_input_delay -clock clk -max 390 [get_ports {req*_valid req*_vrf req*_dst req*_tag}]
