Runs
====

One row a run that decided something. Experiment rows name the commit that they started from, and their record gives the change. Slack is setup at the slow corner in ps, with ideal clocks before the clock tree and propagated clocks after it; hold is the worst hold slack in ps after the stage's repair. Area is the standard-cell area in um2 with fill and taps left out. A dash means the stage did not produce the figure.

====================== ========== ============= ====== ====== ====== ======== ===== ======== ==================================
Run                    Commit     Stage reached WNS    TNS    Hold   Overflow DRC   Area     Record
====================== ========== ============= ====== ====== ====== ======== ===== ======== ==================================
synth-cells-3          002127d    synthesis     --     --     --     --       --    6,226    Trial synthesis and cell count
synth-cells-4          002127d    synthesis     --     --     --     --       --    7,156    Trial synthesis and cell count
synth-cells-5          002127d    synthesis     --     --     --     --       --    8,087    Trial synthesis and cell count
place-1                d363adc    placement     +31    0      -110   --       --    9,636    First placement at five cells a stage
route-1                a61e303    routing       +34    0      +5.8   0        0     10,838   Clock tree and routing
route-2                a61e303    routing       +45    0      +3.4   0        0     10,670   Clock tree and routing
route-3                a61e303    routing       +45    0      +6.6   0        0     10,759   Clock tree and routing
signoff-1              e5d39e5    sign-off      +45    0      +6.6   0        0     10,759   First whole sign-off
signoff-2              7e03226    sign-off      +74    0      +7.4   0        0     10,808   Second whole sign-off
signoff-3              078a0e3    sign-off      +55    0      +7.2   0        0     10,778   Third whole sign-off
hold-before            a0505b4    global route  +40    0      +10.0  0        --    10,778   Hold buffers by cause
hold-B                 a0505b4    global route  +24    0      +10.1  0        --    10,337   Hold buffers by cause
hold-C                 a0505b4    global route  +58    0      +10.3  0        --    10,592   Hold buffers by cause
hold-D                 a0505b4    global route  +30    0      +10.1  0        --    10,229   Hold buffers by cause
hold-E                 a0505b4    global route  +28    0      +10.1  0        --    10,510   Hold buffers by cause
hold-F                 a0505b4    global route  +16    0      +10.0  0        --    10,091   Hold buffers by cause
hold-G                 e23ed45    routing       +26    0      +10.1  0        0     10,107   Hold buffers by cause
signoff-4              e5b4b0f    sign-off      +35    0      +8.2   0        0     10,110   Fourth whole sign-off
release-1.0            ffca188    sign-off      +35    0      +8.2   0        0     10,110   Release 1.0
eco1-1                 dd26f17    sign-off      +35    0      -5.6   0        0     10,189   ECO 1: row counts
eco1-2                 1e23c96    sign-off      +35    0      +8.0   --       --    10,189   ECO 1: row counts
eco1-3                 45505b3    sign-off      +34    0      +7.8   --       --    10,190   ECO 1: row counts
eco1-4                 45505b3    sign-off      +34    0      +7.8   0        0     10,190   ECO 1: row counts
release-1.1            f8a9bbd    sign-off      +34    0      +7.8   0        0     10,190   Release 1.1
release-1.1-b          03229fd    sign-off      +34    0      +7.8   0        0     10,190   Release 1.1
g1g2-1                 93ea4cd    routing       +1.2   0      +10.1  0        0     10,320   Speed grade 1.2 GHz: closure by class
g1g2-2                 93ea4cd    routing       +1.3   0      +10.1  0        0     10,312   Speed grade 1.2 GHz: closure by class
g1g2-3                 21e7a29    sign-off      +16.2  0      +6.0   0        0     10,312   Speed grade 1.2 GHz: closure by class
release-1.2            7169b57    sign-off      +16.2  0      +6.0   0        0     10,312   Release 1.2
bench-ring-clock       73ed3f1    simulation    --     --     --     --       --    --       Testbench ring clock: logs at 1.0 ns before and after
g1g2-4                 eb12f90    routing       +32.4  0      +10.1  0        0     --       Speed grade 1.2 GHz: closure by class
g1g2-5                 61a30dd    sign-off      +28.0  0      +5.3   0        0     10,297   Speed grade 1.2 GHz: closure by class
release-1.3            6adc682    sign-off      +28.0  0      +5.3   0        0     10,297   Release 1.3
framing-sweep          da4625f    simulation    --     --     --     --       --    --       Framing sweep at any clock ratio
b-1                    523571d    global place  +38.1  0      --     --       --    --       Derivative B: floorplan, spares and closure
b-2                    523571d    routing       +34.0  0      +10.0  0        17    --       Derivative B: floorplan, spares and closure
b-3                    d9cb2f1    routing       +88.9  0      +8.0   0        0     --       Derivative B: floorplan, spares and closure
b-4                    51a5634    sign-off      +45.9  0      +5.5   0        0     10,224   Derivative B: floorplan, spares and closure
b-5                    286ac90    sign-off      +79.2  0      +9.7   0        0     10,276   Derivative B: floorplan, spares and closure
release-1.4            29b2642    sign-off      +79.2  0      +9.7   0        0     10,276   Release 1.4
eco2-1                 978ed42    sign-off      +74.0  0      +9.7   0        0     10,276   ECO 2: count wrap flags on derivative B
release-1.5            b29b157    sign-off      +74.0  0      +9.7   0        0     10,276   Release 1.5
ring-node              a7bcaa4    simulation    --     --     --     --       --    --       Ring node: answer a ring edge behind the read pointer
====================== ========== ============= ====== ====== ====== ======== ===== ======== ==================================
