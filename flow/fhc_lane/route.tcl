# fhc_lane global routing settings

# Let clock nets use every routing layer
# Held to M4 and M5 as the platform sets, the pool's gated leaves detoured around the crowded
# bit slices, and one leaf net of a slot gate grew to 78 fF and 256 ps at FF.
set_routing_layers -signal M2-M5 -clock M2-M5

# Derate M2 and M3 by 15% and M4 and M5 by 5% instead of the platform's 25%
# With the platform's derates, M4 and M5 overflowed in 2,146 spots while averaging 42% and 35%
# use. With 15% on M4 and M5, the byte-gated lane still ended 30 rounds with 35 to 47 tracks of
# overflow in the pool's bit slices, and with 20% and 10% with one. The flow's incremental routes
# after global routing accept no overflow at all (GRT-0116).
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M5 0.05
