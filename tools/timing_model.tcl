# Timing model settings

# Time the inputs of a gate that carry one signal one by one, as the sign-off's timer does. Taken as
# switching together, the early edge of a signal that reconverges at an AOI gate comes 30 ps sooner, and the
# model then asks more hold at a port than the signed-off block needs (p0_dma_rx_ready, 34.5 ps at slow).
set_joint_inputs 0
