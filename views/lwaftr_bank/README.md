# lwaftr_bank views

Generated files, committed so that the top builds without routing the bank
first. The LEF abstract and the Liberty timing views at SS, TT and FF were
written by `make bank-views` (`flow/bank/abstract.tcl`), one corner a
session, from the routed bank after its ECO (run `bank-grid-row`), from an
SDC without a port driving cell. That bank still has detailed-route
violations in its south band. Against the views of run `bank-signoff`,
only the strap ends of the supply pins in the LEF and the timing differ.
The top's runs `top-cts-gates` to `top-signoff` were built on the earlier
views from the bank's global route (clock insertion 444 ps at SS, against
411 ps in the routed bank of run `bank-signoff`). `make bank-views-grt`
writes views from the global-route database instead. Sign-off's rebuilt
check compares these files with the views of the bank that `make` builds.
