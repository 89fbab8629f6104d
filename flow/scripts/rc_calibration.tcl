# Wire capacitance calibrated to the sign-off extraction
#
# The platform's layer values (setRC.tcl) come from a correlation on other designs. On run
# route14 a sample of 1,704 signal nets (every 40th) was read twice: on the global route stage's
# estimate and on the sign-off extraction of the detailed route at SS. Nets over 10 fF carried
# 2,625 fF extracted against 2,232 fF estimated (+18%), nets of 3 to 10 fF +5%, and the global
# route's lengths matched the detailed route's (2,232 against 2,228 fF on the platform's values).
# The loss falls on weak drivers: the worst setup path of route14 read +10.0 ps on the stage's
# estimate and -87.0 ps at sign-off, 77 ps of it on two x1 stages (a scan flop's QN at 19.6 fF
# estimated, 24.4 fF extracted; an x1 inverter at 9.0 against 11.7 fF).
# A least-squares fit of the extracted wire capacitance on each net's detailed route length by
# layer gives the values below in fF/um (platform: M2 0.185, M3 0.154, M4 0.189, M5 0.172,
# M6 0.176, M7 0.147); it predicts the nets over 10 fF within 1.3% in sum (median error 8%).
# The resistances stay the platform's. The placement estimate takes the fit's mean over the
# sample's wire with its vias, 0.202 fF/um.

proc calibrate_parasitics {} {
    set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
    set text [read $handle]
    close $handle
    set signal_resistance ""
    regexp -line {^set_wire_rc -signal -resistance (\S+)} $text -> signal_resistance
    foreach {layer capacitance} {M2 0.197 M3 0.174 M4 0.238 M5 0.191 M6 0.200 M7 0.208} {
        if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+)" $text -> resistance]} {
            utl::error FLW 187 "setRC.tcl states no resistance for $layer"
        }
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    if {$signal_resistance eq ""} {
        utl::error FLW 188 "setRC.tcl states no signal wire resistance"
    }
    set_wire_rc -signal -resistance $signal_resistance -capacitance 0.202
    utl::info FLW 189 "wire capacitance calibrated to the extraction on M2 to M7"
}
