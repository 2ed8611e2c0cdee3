# fhc_lane global routing settings

# Let clock nets use every routing layer
# Held to M4 and M5 as the platform sets, the pool's gated leaves detoured around the crowded
# bit slices, and one leaf net of a slot gate grew to 78 fF and 256 ps at FF.
set_routing_layers -signal M2-M5 -clock M2-M5

# Derate M2 and M3 by 20% and M4 and M5 by 10% instead of the platform's 25%
# With the platform's derates, M4 and M5 overflowed in 2,146 spots while averaging 42% and 35%
# use. With 15% on M4 and M5, the byte-gated lane still ended 30 rounds with 35 to 47 tracks of
# overflow in the pool's bit slices, and the incremental route after repair then spent over 40
# minutes in maze routing.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M5 0.10
