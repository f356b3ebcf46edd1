# lwaftr_bank views

Generated files, committed so that the top builds without routing the bank
first. The LEF abstract and the Liberty timing views at SS, TT and FF were
written by `make bank-views` (`flow/bank/abstract.tcl`), one corner a
session, from the routed bank after its ECO (run `bank-port-delay`), from an
SDC without a port driving cell. That bank has 3 router markers left on one
SRAM pin. Against the views of run `bank-grid-row`, the LEF is unchanged and
the timing differs: the clock tree path at SS is 217.8 to 281.0 ps, against
280.2 to 413.6 ps. The top's runs up to `top-signoff` were built on earlier
views. `make bank-views-grt` writes views from the global-route database
instead. Sign-off's rebuilt check compares these files with the views of the
bank that `make` builds.
