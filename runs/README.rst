.. ============================================================================
.. README.rst - table of runs
.. ============================================================================

==============
FRLTX: runs
==============

Each run of the flow that decided something is listed below with the stage
it reached. Slack is at SS for setup and at FF for hold, in ps; area is the
standard-cell area in um2. A record of each run stands beside this file.

==========  =======  ===========  =========  ======  =====  ========  =====  ========  ==========================
Run         Commit   Stage        WNS        TNS     Hold   Overflow  DRC    Area      Record
==========  =======  ===========  =========  ======  =====  ========  =====  ========  ==========================
place-r48   2e9a4ac  placement    -24.0      -106    -      -        -      13,546    trial_synthesis.rst
place-r33   ba256ee  placement    +26.1      0       -      -        -      11,086    trial_synthesis.rst
==========  =======  ===========  =========  ======  =====  ========  =====  ========  ==========================

Placement slack is taken with ideal clocks. Hold is not judged before the
clock tree.
