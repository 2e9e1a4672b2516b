Runs
====

=========== ============= ======== ========== ========= ======== ===== ============== =========================
date        stage reached WNS (ns) TNS (ns)   hold (ns) overflow DRC   cell area (um2) record
=========== ============= ======== ========== ========= ======== ===== ============== =========================
2026-12-25  synthesis     +0.32    n/a        n/a       n/a      n/a   1,213,458       first-synthesis
2026-12-25  placement     +0.595   0          +0.140    n/a      n/a   1,614,555       first-placement
=========== ============= ======== ========== ========= ======== ===== ============== =========================

Slack at synthesis is its own estimate. Placement slack is at the slow corner with ideal clocks.
Cell area leaves out the SRAMs (3,414,462 um2) and the taps.
