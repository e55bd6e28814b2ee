# A flow that sized the core for 55% and let signals onto M8
set utilization 0.55
set signal_layers M2-M8
