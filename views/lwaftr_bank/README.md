# lwaftr_bank views

Generated files, committed so that the top builds without routing the bank
first. The LEF abstract and the Liberty timing views at SS, TT and FF were
written by `make bank-views-grt` (`flow/bank/abstract_grt.tcl`), one corner
a session, from the bank's global-route database with parasitics estimated
from the global route. The bank's detailed route had not finished when they
were written. `make bank-views` replaces them with the views of the routed
bank (`flow/bank/abstract.tcl`), and sign-off's rebuilt check compares the
two.
