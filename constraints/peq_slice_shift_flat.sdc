# Springhare-PEQ top, scan shift: additions for flat timing
#
# Read after the top's shift constraints wherever the partitions are timed
# as netlists instead of as their timing views.
#
# In shift, each lane's capture flops take scan_clk through the partition's
# scan mux. scan_en is held at 1 in shift and selects every flop's scan
# input, so no value on a lane port reaches a register while the chains
# shift. The scan shift simulation of the routed netlists drives every lane
# port with new random values ahead of each shift clock edge and checks that
# every chain still delivers its pattern (Scan shift check, Shift
# simulation). The paths from the lane ports to scan_clk therefore carry no
# data in shift, and two checks on them are declared false:
#
# Setup at the falling edge. Half of the capture flops sample on the falling
# edge of scan_clk, half a period after the launch that the top's lane port
# budget (50 % of the period) counts from, so the budget alone fills the
# whole path.
set_false_path -setup -from [get_ports {lane*_data* lane*_frame}] -fall_to [get_clocks scan_clk]
# Hold. The budget's zero hold delay counts from the mean arrival of scan_clk
# at the top's own registers, and the capture flops, behind the partition's
# tree and scan mux, see scan_clk about 24 ps later at the fast corner.
set_false_path -hold -from [get_ports {lane*_data* lane*_frame}] -to [get_clocks scan_clk]
