Runs
====

One row for each run that decided something. Slack is in ns at the slow
corner with the func constraints (5% OCV, 0.22 ns setup uncertainty), with
ideal clocks before the clock tree. Overflow counts global-route edges over
capacity. A dash means the figure does not exist at that stage.

=====  ==========  ======  ==========  =======  ======  ======  =========  =====  ============  ==========================
Run    Level       Taps    Stage       WNS      TNS     Hold    Overflow   DRC    Area um2      Record
=====  ==========  ======  ==========  =======  ======  ======  =========  =====  ============  ==========================
S1     both        8       synthesis   -1.16    -192.6  --      --         --     270,991 tile  First synthesis and tap
                                                                                                count
S2     both        6       synthesis   --       --      --      --         --     212,323 tile  First synthesis and tap
                                                                                                count
S3     both        7       synthesis   --       --      --      --         --     242,234 tile  First synthesis and tap
                                                                                                count
P1     dof_tile    8       placement   +0.365   0.0     +0.251  1 (trial)  --     309,669       Placement at eight taps
P2     sylhet_dof  8       placement   -2.186   -5.15   -0.69   21,848     --     --            Placement at eight taps
P3     dof_tile    6       placement   +0.520   0.0     +0.254  --         --     231,488       Placement at six taps
P4     sylhet_dof  6       placement   +0.305   0.0     -0.698  --         --     --            Placement at six taps
=====  ==========  ======  ==========  =======  ======  ======  =========  =====  ============  ==========================
