# the rehearsal with the far island taken as the next one to about 200 um,
# because the spare flip-flop's data pin of island 44 in release-i lies
# under a routed Metal2 wire of another net, which the scratch route holds
set skipped_islands {44}
source eco/rehearsal.tcl
