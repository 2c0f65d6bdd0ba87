# Held nets routed with the changed ones: the first 24 cover pins of the new
# cells, and the rest had vias at a corner-to-corner spacing under 20 nm from
# new vias, which the rule deck finds and the router does not. The route's
# attempts give the first list (make skip-loss-neighbours), and the last five
# come from the DRC markers of run 16's sign-off.
_007048_
_007316_
_016020_
_018462_
_018657_
_031283_
_031352_
_049354_
_072095_
_072474_
_076542_
_090295_
net20128
net20837
net20840
net20873
net24422
net25690
net25798
net32385
net22145
net22218
clknet_4_1__leaf_u_packer.u_coder_queue.g_entry\[5\].entry_clock
_072850_
_006516_
clknet_leaf_1007_core_clk_regs
_031276_
net25138
_017877_
