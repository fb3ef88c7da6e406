Runs
====

One row a run that decided something. Slack is setup at the slow corner in ps, with ideal clocks before the clock tree; hold is the worst hold slack in ps after the stage's repair. Area is the standard-cell area in um2 with fill and taps left out. A dash means the stage did not produce the figure.

====================== ========== ============= ====== ====== ====== ======== ===== ======== ==================================
Run                    Commit     Stage reached WNS    TNS    Hold   Overflow DRC   Area     Record
====================== ========== ============= ====== ====== ====== ======== ===== ======== ==================================
synth-cells-3          002127d    synthesis     --     --     --     --       --    6,226    Trial synthesis and cell count
synth-cells-4          002127d    synthesis     --     --     --     --       --    7,156    Trial synthesis and cell count
synth-cells-5          002127d    synthesis     --     --     --     --       --    8,087    Trial synthesis and cell count
place-1                d363adc    placement     +31    0      -110   --       --    9,636    First placement at five cells a stage
====================== ========== ============= ====== ====== ====== ======== ===== ======== ==================================
