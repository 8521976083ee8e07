set_layer_rc -layer M1 -resistance 7.0E-02
set_layer_rc -via V1 -resistance 1.7E-02
