# ============================================================================
# layer_rc.tcl
# Wire and via RC for the flow's parasitic estimates
# ============================================================================
# Units are the Liberty's: kohm/um and fF/um, kohm per via. The M2 to M6
# capacitance is a least-squares fit over 26,566 signal nets of run R40's
# routed lane and frame partition against their extraction, coupling
# included (run R42).

# ============================================================================
# Routing layers
# ============================================================================
# Resistance stays the platform's. The extraction's own figures (29.7 and
# 31.3 ohm/um on M2 and M3) left the global route estimate 6 to 8% short of
# the routed nets' resistance, since the routes take more vias than the
# guides' layer changes, and correlated worse (run R42).
# M1 carries pin access only, and no partition routes on M7, so both keep
# the platform's capacitance.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1E-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.798E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.758E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.007E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.988E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.903E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01

# ============================================================================
# Vias
# ============================================================================
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# ============================================================================
# Placement estimates
# ============================================================================
# Extracted totals over routed length, vias and pin access included.
# Clock nets are mostly short leaf nets whose pins each take a V1 to V3
# stack, so their resistance per um is well above that of M4 to M6.
set_wire_rc -signal -resistance 3.979E-02 -capacitance 1.938E-01
set_wire_rc -clock  -resistance 6.340E-02 -capacitance 1.817E-01
