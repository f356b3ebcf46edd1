# lwaftr_bank views

Generated files, committed so that the top builds without routing the bank
first. The LEF abstract and the Liberty timing views at SS, TT and FF were
written by `make bank-views` (`flow/bank/abstract.tcl`), one corner a
session, from the routed bank after its ECO (run `bank-pin-edge`), from an
SDC without a port driving cell. Against the views of run `bank-port-delay`,
four M5 supply straps of the LEF end at y 6.23 um (x 18.84, 19.032, 116.04
and 116.232 um) and the timing differs: the clock tree path at SS is 243.8
to 294.8 ps, against 217.8 to 281.0 ps. The top's runs up to
`top-spine-lane` were built on earlier views. `make bank-views-grt` writes
views from the global-route database instead. Sign-off's rebuilt check
compares these files with the views of the bank that `make` builds.
