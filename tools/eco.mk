# checks that end each ECO stage, and the messages that they may pass, as for the flow's own stages
layout_checks_1_patch = placement routed route_violations antennas
layout_checks_2_repair = placement routed route_violations antennas
layout_checks_3_finish = placement routed route_violations antennas
layout_allow_1_patch = $(route_allow)
layout_allow_2_repair = $(route_allow)
layout_allow_3_finish = $(route_allow)

# the stages of release 1.2's top's ECO, with the same checks and messages
layout_checks_1_scan = placement routed route_violations antennas
layout_checks_2_hold = placement routed route_violations antennas
layout_allow_1_scan = $(route_allow)
# A delay cell joins a net whose extracted parasitics were read before it (STA-3192). That net is routed and
# extracted again before any figure of the stage is judged.
layout_allow_2_hold = $(route_allow),STA-3192
