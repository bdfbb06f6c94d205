// Bad input of the latency check: a back latency counted from the edge that
// registers the record's write, beside a front latency counted to the cycle
// of the take, so that the two leave out one cycle between them
localparam int FRONT_LATENCY = 10;
localparam int BACK_LATENCY = 7;
