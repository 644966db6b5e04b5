# Layer settings of a partition that lets the router reach M8
set signal_layers        M2-M8
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set_routing_layers -signal $signal_layers
