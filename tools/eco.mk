# checks that end each ECO stage, and the messages that they may pass, as for the flow's own stages
layout_checks_1_patch = placement routed route_violations antennas
layout_checks_2_repair = placement routed route_violations antennas
layout_checks_3_finish = placement routed route_violations antennas
layout_allow_1_patch = $(route_allow)
layout_allow_2_repair = $(route_allow)
layout_allow_3_finish = $(route_allow)
