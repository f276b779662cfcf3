# ---------------------------------------------------------------------------
# layer_rc_scaled.tcl   Case layer RC with capacitance over 1.25
# ---------------------------------------------------------------------------

# layers, capacitance over the estimate's length factor 1.250
set_layer_rc -layer M1  -resistance 7.00000E-02 -capacitance 8.00000E-02
set_layer_rc -layer M2  -resistance 4.60000E-02 -capacitance 1.48000E-01
set_layer_rc -layer M3  -resistance 3.60000E-02 -capacitance 1.23200E-01
set_layer_rc -layer M4  -resistance 2.00000E-02 -capacitance 1.51200E-01
set_layer_rc -layer M5  -resistance 1.90000E-02 -capacitance 1.37600E-01

# vias
set_layer_rc -via V1  -resistance 1.000E-02
set_layer_rc -via V2  -resistance 1.000E-02
set_layer_rc -via V3  -resistance 1.000E-02
set_layer_rc -via V4  -resistance 1.000E-02
