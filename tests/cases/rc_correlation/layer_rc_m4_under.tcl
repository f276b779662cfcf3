# ---------------------------------------------------------------------------
# layer_rc_m4_under.tcl   M4 capacitance 20% under the case extraction
# ---------------------------------------------------------------------------

# layers
set_layer_rc -layer M1  -resistance 7.00000E-02 -capacitance 1.00000E-01
set_layer_rc -layer M2  -resistance 4.60000E-02 -capacitance 1.85000E-01
set_layer_rc -layer M3  -resistance 3.60000E-02 -capacitance 1.54000E-01
set_layer_rc -layer M4  -resistance 2.00000E-02 -capacitance 1.51200E-01
set_layer_rc -layer M5  -resistance 1.90000E-02 -capacitance 1.72000E-01
