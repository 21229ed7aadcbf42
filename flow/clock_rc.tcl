# Clock wire model

# Estimate clock nets at placement with 0.54 ohm and 0.186 fF per micron of
# Steiner length. On the routed tree of the first routing run, the kit's max
# rules gave 0.186 fF of wire per estimated micron over its 669 clock nets,
# against 0.148 fF for met4 in the platform's table. With that capacitance,
# 0.54 ohm/um put the estimated slow-corner arrival at the 7,912 clk_core
# pins 2 ps from the extracted one on average (standard deviation 51 ps).
# The platform's met4 values read every pin 0.35 ns early. The global-route
# estimate takes the platform's layer values and needs no change, since it
# read the same pins 58 ps early (standard deviation 47 ps).
set_wire_rc -clock -resistance 0.54e-3 -capacitance 0.186e-3
