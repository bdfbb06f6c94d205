# Settings of the ECO's layout steps (doc/eco.rst)
ECO_SETTINGS := ECO_CLOCK_WINDOW=0.05 ECO_CLOCK_REACH=600 ECO_ISOLATE_DISTANCE=200 ECO_MAX_FANOUT=8 \
	ECO_CLOCK_PEERS=$(ECO_CLOCK_PEERS)
