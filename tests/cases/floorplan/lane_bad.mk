# Lane settings with signal routing opened up to TopMetal1 and half the keep-out
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_KEEPOUT = 10
export PLACE_DENSITY = 0.68
