# fec_top global routing capacity

# Above the SRAMs only M6 runs east-west, and the band there carries the dispatch bus
# from the walk to all eight tiles. With the platform's 25% reserve on M6 the SRAM
# columns overflowed by one track in most gcells. M6 and M7 hold no cell pins, so
# they keep a reserve of 10% only.
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
