Runs
====

One row for each run that decided something. Slack is in ns at the slow
corner with the func constraints (5% OCV, 0.22 ns setup uncertainty), with
ideal clocks before the clock tree. Overflow counts global-route edges over
capacity before the clock tree, and tracks over the adjusted capacity from
the clock tree on. Sign-off rows give the worst hold of all corners. A dash
means the figure does not exist at that stage.

====  ==========  ====  ============  ======  =======  =======  =========  =====  =============  ========================
Run   Level       Taps  Stage         WNS     TNS      Hold     Overflow   DRC    Area um2       Record
====  ==========  ====  ============  ======  =======  =======  =========  =====  =============  ========================
S1    both        8     synthesis     -1.16   -192.6   --       --         --     270,991 tile   First synthesis and tap
                                                                                                 count
S2    both        6     synthesis     --      --       --       --         --     212,323 tile   First synthesis and tap
                                                                                                 count
S3    both        7     synthesis     --      --       --       --         --     242,234 tile   First synthesis and tap
                                                                                                 count
P1    dof_tile    8     placement     +0.365  0.0      +0.251   1 (trial)  --     309,669        Placement at eight taps
P2    sylhet_dof  8     placement     -2.186  -5.15    -0.69    21,848     --     --             Placement at eight taps
P3    dof_tile    6     placement     +0.520  0.0      +0.254   --         --     231,488        Placement at six taps
P4    sylhet_dof  6     placement     +0.305  0.0      -0.698   --         --     --             Placement at six taps
T1    dof_tile    6     routed        +0.563  0.0      +0.115   2          0      244,086        Tile clock tree, routing
                                                                                                 and sign-off
F1    dof_tile    6     sign-off      +0.793  0.0      +0.030   --         0      245,830        Tile clock tree, routing
                                                                                                 and sign-off
F2    dof_tile    6     sign-off      +0.698  0.0      +0.028   --         0      244,090        Tile clock tree, routing
                                                                                                 and sign-off
F3    dof_tile    6     sign-off      +0.698  0.0      +0.028   --         0      244,090        Tile clock tree, routing
                                                                                                 and sign-off
F4    dof_tile    6     sign-off      +0.698  0.0      +0.028   --         0      244,090        Tile clock tree, routing
                                                                                                 and sign-off
C1    sylhet_dof  6     clock tree    -6.149  -1125.5  -10.861  --         --     4,129,856      Top clock tree
C2    sylhet_dof  6     clock tree    +0.605  0.0      +0.148   --         --     4,059,822      Top clock tree
G1    sylhet_dof  6     global route  -5.092  -33.58   --       24,397     --     --             Top global route
G2    sylhet_dof  6     global route  +0.549  0.0      --       5,718      --     --             Top global route
G3    sylhet_dof  6     global route  +0.638  0.0      --       3,391      --     --             Top global route
G4    sylhet_dof  6     global route  +0.693  0.0      --       1,851      --     --             Top global route
G5    sylhet_dof  6     global route  +0.737  0.0      --       2,676      --     --             Top global route
G6    sylhet_dof  6     global route  +0.751  0.0      --       389        --     --             Top global route
G7    sylhet_dof  6     global route  +0.513  0.0      --       312        --     --             Top global route
G8    sylhet_dof  6     global route  +0.654  0.0      --       156        --     --             Top global route
G9    sylhet_dof  6     global route  +0.684  0.0      --       52         --     --             Top global route
G10   sylhet_dof  6     global route  +0.584  0.0      --       24         --     --             Top global route
G11   sylhet_dof  6     global route  +0.610  0.0      --       271        --     --             Top global route
R1    sylhet_dof  6     routed        +0.613  0.0      +0.167   31         0      4,076,371      Top routing and sign-off
F5    sylhet_dof  6     sign-off      --      --       --       --         --     --             Top routing and sign-off
F6    sylhet_dof  6     sign-off      --      --       --       --         --     --             Top routing and sign-off
F7    sylhet_dof  6     sign-off      --      --       -0.053   --         --     --             Top routing and sign-off
F8    sylhet_dof  6     sign-off      +0.663  0.0      +0.047   --         5,127  573,430 cells  Top routing and sign-off
F9    sylhet_dof  6     sign-off      +0.663  0.0      +0.047   --         0      573,430 cells  Top routing and sign-off
T2    dof_tile    6     sign-off      +0.477  0.0      +0.031   --         0      243,048        Tile budget split
                                                                                                 (withdrawn)
G12   sylhet_dof  6     global route  --      --       --       1,544      --     --             Tile budget split
                                                                                                 (withdrawn)
T3    dof_tile    6     routed        +0.349  0.0      +0.067   2          0      245,416        Re-close at the frozen
                                                                                                 tile outline
F10   dof_tile    6     sign-off      +0.334  0.0      +0.089   --         0      245,416        Re-close at the frozen
                                                                                                 tile outline
G13   sylhet_dof  6     global route  +0.399  0.0      --       1,238      --     --             Re-close at the frozen
                                                                                                 tile outline
G14   sylhet_dof  6     global route  +0.166  0.0      --       2          --     --             Re-close at the frozen
                                                                                                 tile outline
R2    sylhet_dof  6     routed        +0.098  0.0      +0.067   2          0      3,778,386      Re-close at the frozen
                                                                                                 tile outline
R3    sylhet_dof  6     routed        +0.390  0.0      +0.087   13         0      3,765,290      Re-close at the frozen
                                                                                                 tile outline
G15   sylhet_dof  6     global route  +0.230  0.0      --       1,264      --     --             Re-close at the frozen
                                                                                                 tile outline
G16   sylhet_dof  6     global route  +0.540  0.0      --       7          --     --             Re-close at the frozen
                                                                                                 tile outline
R4    sylhet_dof  6     routed        +0.537  0.0      +0.066   7          0      3,759,328      Re-close at the frozen
                                                                                                 tile outline
F11   sylhet_dof  6     sign-off      +0.165  0.0      +0.103   --         0      503,640 cells  Re-close at the frozen
                                                                                                 tile outline
X1    both        6     flat timing   +0.257  0.0      +0.053   --         --     --             Re-close at the frozen
                                                                                                 tile outline
T4    dof_tile    6     routed        +0.283  0.0      +0.052   0          0      246,713        Re-close at the frozen
                                                                                                 tile outline
R5    sylhet_dof  6     routed        +0.666  0.0      +0.082   11         0      3,781,692      Re-close at the frozen
                                                                                                 tile outline
F12   dof_tile    6     sign-off      +0.276  0.0      +0.076   --         0      246,713        Re-close at the frozen
                                                                                                 tile outline
F13   sylhet_dof  6     sign-off      --      --       --       --         --     --             Re-close at the frozen
                                                                                                 tile outline
R6    sylhet_dof  6     routed        +0.681  0.0      +0.087   23         0      3,778,782      Re-close at the frozen
                                                                                                 tile outline
F14   dof_tile    6     sign-off      +0.276  0.0      +0.076   --         0      246,713        Re-close at the frozen
                                                                                                 tile outline
F15   sylhet_dof  6     sign-off      --      --       --       --         0      --             Re-close at the frozen
                                                                                                 tile outline
X2    both        6     flat timing   +0.154  0.0      +0.075   --         --     --             Re-close at the frozen
                                                                                                 tile outline
R7    sylhet_dof  6     routed        +0.462  0.0      +0.085   12         0      3,778,695      Re-close at the frozen
                                                                                                 tile outline
F16   sylhet_dof  6     sign-off      --      --       --       --         --     --             Re-close at the frozen
                                                                                                 tile outline
X3    both        6     flat timing   +0.470  0.0      +0.059   --         --     --             Re-close at the frozen
                                                                                                 tile outline
F17   sylhet_dof  6     sign-off      +0.598  0.0      +0.096   --         0      507,517 cells  Re-close at the frozen
                                                                                                 tile outline
X4    both        6     flat timing   +0.470  0.0      +0.059   --         --     --             Re-close at the frozen
                                                                                                 tile outline
F18   dof_tile    6     sign-off      +0.276  0.0      +0.076   --         0      246,713        Release 1.0
F19   sylhet_dof  6     sign-off      +0.598  0.0      +0.096   --         0      507,517 cells  Release 1.0
X5    both        6     flat timing   +0.470  0.0      +0.059   --         --     --             Release 1.0
F20   dof_tile    6     release       +0.276  0.0      +0.076   --         0      246,713        Release 1.0
F21   sylhet_dof  6     release       +0.598  0.0      +0.096   --         0      507,517 cells  Release 1.0
T5    dof_tile    6     routed        +0.326  0.0      +0.042   0          --     250,772        Release 1.1
R8    sylhet_dof  6     routed        +0.483  0.0      +0.091   13         --     3,779,480      Release 1.1
F22   dof_tile    6     sign-off      +0.323  0.0      +0.063   --         0      250,772        Release 1.1
F23   sylhet_dof  6     sign-off      +0.427  0.0      +0.100   --         0      508,300 cells  Release 1.1
T6    dof_tile    6     routed        +0.269  0.0      +0.069   0          --     250,844        Release 1.1
F24   dof_tile    6     sign-off      +0.319  0.0      +0.089   --         0      250,844        Release 1.1
R9    sylhet_dof  6     routed        +0.297  0.0      +0.090   12         --     3,784,425      Release 1.1
F25   sylhet_dof  6     slack only    +0.391  0.0      +0.100   --         --     --             Release 1.1
R10   sylhet_dof  6     routed        +0.262  0.0      +0.058   10         --     3,789,216      Release 1.1
R11   sylhet_dof  6     routed        +0.276  0.0      +0.055   --         --     3,784,907      Release 1.1
F26   dof_tile    6     sign-off      +0.319  0.0      +0.089   --         0      250,844        Release 1.1
F27   sylhet_dof  6     sign-off      +0.391  0.0      +0.100   --         --     513,247 cells  Release 1.1
X6    both        6     flat timing   +0.312  0.0      +0.032   --         --     --             Release 1.1
F28   dof_tile    6     sign-off      +0.319  0.0      +0.089   --         0      250,844        Release 1.1
X7    both        6     flat timing   +0.312  0.0      +0.032   --         --     --             Release 1.1
R12   sylhet_dof  6     route margin  --      --       --       13         --     --             Release 1.1
E1    sylhet_dof  6     ECO trial     --      --       --       --         0      +1 cell used   Release 1.1
E2    sylhet_dof  6     ECO case      --      --       --       --         --     --             Release 1.1
F29   dof_tile    6     sign-off      +0.319  0.0      +0.089   --         0      250,844        Release 1.1
F30   sylhet_dof  6     sign-off      +0.391  0.0      +0.100   --         0      513,247 cells  Release 1.1
X8    both        6     flat timing   +0.312  0.0      +0.032   --         --     --             Release 1.1
F31   dof_tile    6     release       +0.319  0.0      +0.089   --         0      250,844        Release 1.1
F32   sylhet_dof  6     release       +0.391  0.0      +0.100   --         0      513,247 cells  Release 1.1
E3    sylhet_dof  6     ECO spares    -0.758  --       --       --         0      59 spares      Release 1.2
E4    sylhet_dof  6     ECO spares    -0.689  --       +0.371   --         0      59 spares      Release 1.2
F33   sylhet_dof  6     slack only    -1.032  --       +0.100   --         --     --             Release 1.2
F34   dof_tile    6     sign-off      +0.319  0.0      +0.089   --         0      250,844        Release 1.2
F35   sylhet_dof  6     rtl only      --      --       --       --         --     --             Release 1.2
E5    sylhet_dof  6     ECO cells     +0.430  --       +0.214   --         0      +32 cells      Release 1.2
F36   sylhet_dof  6     sign-off      --      --       --       --         --     --             Release 1.2
F37   sylhet_dof  6     sign-off      +0.211  0.0      +0.100   --         0      513,690 cells  Release 1.2
E6    sylhet_dof  6     ECO cells     -0.196  --       --       --         0      +56 cells      Release 1.2
E7    sylhet_dof  6     ECO cells     +0.427  --       +0.215   --         0      +56 cells      Release 1.2
F38   sylhet_dof  6     slack only    +0.239  --       +0.100   --         --     --             Release 1.2
E8    sylhet_dof  6     ECO cells     +0.633  --       +0.213   --         0      +56 cells      Release 1.2
F39   sylhet_dof  6     slack only    +0.391  --       +0.100   --         --     --             Release 1.2
F40   sylhet_dof  6     sign-off      +0.391  0.0      +0.100   --         0      513,836 cells  Release 1.2
X9    both        6     flat timing   +0.261  0.0      +0.032   --         --     --             Release 1.2
F41   dof_tile    6     sign-off      +0.319  0.0      +0.089   --         0      250,844        Release 1.2
F42   sylhet_dof  6     rtl only      --      --       --       --         --     --             Release 1.2
F43   sylhet_dof  6     sign-off      --      --       --       --         --     --             Release 1.2
F44   dof_tile    6     sign-off      +0.319  0.0      +0.089   --         0      250,844        Release 1.2
F45   sylhet_dof  6     rtl only      --      --       --       --         --     --             Release 1.2
F46   sylhet_dof  6     sign-off      +0.391  0.0      +0.100   --         0      513,836 cells  Release 1.2
X10   both        6     flat timing   +0.261  0.0      +0.032   --         --     --             Release 1.2
F47   dof_tile    6     release       +0.319  0.0      +0.089   --         0      250,844        Release 1.2
F48   sylhet_dof  6     release       +0.391  0.0      +0.100   --         0      513,836 cells  Release 1.2
E9    sylhet_dof  6     ECO spares    -0.689  --       +0.371   --         0      59 spares      Release 1.2
F49   sylhet_dof  6     slack only    -1.032  --       +0.100   --         --     --             Release 1.2
Y1    both        6     flat timing   +0.261  0.0      +0.032   --         --     --             Flat timing against the sign-off
Y7    both        6     flat timing   +0.393  0.0      +0.100   --         --     --             Flat timing against the sign-off
C6    dof_tile    6     clock tree    +0.105  --       -0.023   --         --     341 buffers    Power recovery
C14   sylhet_dof  6     clock tree    -1.015  --       -0.041   --         --     1,191 buffers  Power recovery
T7    dof_tile    6     routed        +0.511  0.0      +0.083   8          0      --             Power recovery
T8    dof_tile    6     routed        +0.376  0.0      +0.083   5          0      --             Power recovery
T9    dof_tile    6     routed        +0.292  0.0      +0.096   3          0      --             Power recovery
T10   dof_tile    6     routed        +0.325  0.0      +0.093   1          0      --             Power recovery
T11   dof_tile    6     routed        +0.434  0.0      +0.097   1          0      246,983        Release 1.3
F50   dof_tile    6     sign-off      +0.429  0.0      +0.087   --         0      246,983        Release 1.3
F51   dof_tile    6     sign-off      +0.429  0.0      +0.087   --         0      246,983        Release 1.3
Q1    sylhet_dof  6     routed        +0.509  0.0      +0.038   --         --     --             Core reset distribution
Q4    sylhet_dof  6     routed        +0.407  0.0      +0.092   --         --     --             Core reset distribution
S5    sylhet_dof  6     routed        +0.688  0.0      +0.092   --         --     --             Spares by plan
S6    sylhet_dof  6     ECO trial     +1.491  --       +0.328   --         --     16 spares      Spares by plan
R13   sylhet_dof  6     routed        +0.630  0.0      +0.076   29         --     --             Release 1.3
G28   sylhet_dof  6     route margin  --      --       --       131        --     --             Route margin of the top
G31   sylhet_dof  6     route margin  --      --       --       114        --     --             Route margin of the top
G33   sylhet_dof  6     route margin  --      --       --       27         --     --             Route margin of the top
R15   sylhet_dof  6     routed        +0.555  0.0      +0.092   20         --     --             Release 1.3
F52   sylhet_dof  6     sign-off      +0.447  0.0      +0.087   --         0      489,970 cells  Release 1.3
X11   both        6     flat timing   +0.449  0.0      +0.087   --         --     --             Release 1.3
G37   sylhet_dof  6     route margin  --      --       --       22         --     --             Route margin of the top
R16   sylhet_dof  6     routed        +0.805  0.0      +0.059   22         --     --             Release 1.3
R17   sylhet_dof  6     routed        +0.821  0.0      +0.086   21         --     --             Release 1.3
F53   sylhet_dof  6     sign-off      +0.311  0.0      +0.111   --         0      493,830 cells  Release 1.3
X12   both        6     flat timing   +0.310  0.0      +0.097   --         --     --             Release 1.3
X13   both        6     flat timing   +0.310  0.0      +0.097   --         --     --             Release 1.3
R18   sylhet_dof  6     routed        +0.549  0.0      +0.116   11         --     --             Release 1.3
F54   sylhet_dof  6     sign-off      +0.475  0.0      +0.117   --         0      491,670 cells  Release 1.3
X14   both        6     flat timing   +0.590  0.0      +0.117   --         --     --             Release 1.3
E10   sylhet_dof  6     ECO trial     +2.095  --       +0.395   --         --     16 spares      Release 1.3
F55   sylhet_dof  6     trial slack   +0.475  --       +0.117   --         --     --             Release 1.3
E11   sylhet_dof  6     ECO trial     --      --       --       --         0      1 spare        Release 1.3
F56   dof_tile    6     sign-off      +0.429  0.0      +0.087   --         0      246,983        Release 1.3
F57   sylhet_dof  6     sign-off      +0.475  0.0      +0.117   --         0      491,670 cells  Release 1.3
F58   dof_tile    6     release       +0.429  0.0      +0.087   --         0      246,983        Release 1.3
F59   dof_tile    6     sign-off      +0.429  0.0      +0.087   --         0      246,983        Release 1.3
F60   sylhet_dof  6     sign-off      +0.475  0.0      +0.117   --         0      491,670 cells  Release 1.3
X16   both        6     flat timing   +0.590  0.0      +0.117   --         --     --             Release 1.3
F61   dof_tile    6     release       +0.429  0.0      +0.087   --         0      246,983        Release 1.3
F62   sylhet_dof  6     release       +0.475  0.0      +0.117   --         0      491,670 cells  Release 1.3
====  ==========  ====  ============  ======  =======  =======  =========  =====  =============  ========================

The 148.5 MHz grade (release 1.4). Overflow of a route margin run is at 5%
less capacity; a power run gives its figure in the last column but one.
F73 was the first ``make signoff`` of T13, which failed only the record
check against release 1.3's figures.

====  ==========  ====  ============  ======  =======  =======  =========  =====  =============  ========================
F63   dof_tile    6     timing        -0.247  --       +0.087   --         --     --             The 148.5 MHz grade
F64   sylhet_dof  6     timing        -0.201  --       +0.117   --         --     --             The 148.5 MHz grade
X17   both        6     flat timing   -0.202  --       --       --         --     --             The 148.5 MHz grade
F65   dof_tile    6     power         --      --       --       --         --     18.74 mW       The 148.5 MHz grade
F66   sylhet_dof  6     power         --      --       --       --         --     100.74 mW      The 148.5 MHz grade
P1    dof_tile    6     tile power    --      --       --       --         --     8.70 mW        The 148.5 MHz grade
T12   dof_tile    6     routed        +0.261  0.0      +0.094   --         0      248,816        The 148.5 MHz grade
R19   sylhet_dof  6     routed        +0.245  0.0      +0.123   4          0      --             The 148.5 MHz grade
F67   dof_tile    6     timing        +0.243  0.0      +0.080   --         --     --             The 148.5 MHz grade
F68   sylhet_dof  6     timing        +0.144  0.0      +0.126   --         --     --             The 148.5 MHz grade
X18   both        6     flat timing   +0.145  0.0      +0.069   --         --     --             The 148.5 MHz grade
F69   dof_tile    6     power         --      --       --       --         --     18.80 mW       The 148.5 MHz grade
F70   sylhet_dof  6     power         --      --       --       --         --     102.22 mW      The 148.5 MHz grade
T13   dof_tile    6     routed        +0.246  0.0      +0.120   --         0      248,840        The 148.5 MHz grade
R20   sylhet_dof  6     routed        +0.214  0.0      +0.103   11         0      --             The 148.5 MHz grade
F71   dof_tile    6     timing        +0.224  0.0      +0.113   --         --     18.89 mW       The 148.5 MHz grade
F72   sylhet_dof  6     timing        +0.180  0.0      +0.097   --         --     --             The 148.5 MHz grade
F73   dof_tile    6     sign-off      +0.224  0.0      +0.113   --         0      248,840        The 148.5 MHz grade
F75   dof_tile    6     sign-off      +0.224  0.0      +0.113   --         0      248,840        The 148.5 MHz grade
F76   sylhet_dof  6     sign-off      +0.180  0.0      +0.097   --         0      214.06 mW      The 148.5 MHz grade
G38   sylhet_dof  6     route margin  --      --       --       13         --     --             Route margin of the top
G41   sylhet_dof  6     route margin  --      --       --       10         --     --             Route margin of the top
R21   sylhet_dof  6     routed        +0.297  0.0      +0.102   6          0      --             The 148.5 MHz grade
G44   sylhet_dof  6     route margin  --      --       --       17         --     --             The 148.5 MHz grade
F77   sylhet_dof  6     sign-off      +0.260  0.0      +0.098   --         0      492,782 cells  The 148.5 MHz grade
X19   both        6     flat timing   +0.261  0.0      +0.099   --         --     --             The 148.5 MHz grade
P2    dof_tile    6     tile power    --      --       --       --         --     8.81 mW        The 148.5 MHz grade
E12   sylhet_dof  6     ECO trial     +0.750  --       +0.457   --         --     17 spares      The 148.5 MHz grade
F74   sylhet_dof  6     trial slack   +0.260  --       +0.098   --         --     --             The 148.5 MHz grade
E13   sylhet_dof  6     ECO trial     --      --       --       --         0      1 spare        The 148.5 MHz grade
F78   sylhet_dof  6     trial checks  --      --       --       --         0      --             The 148.5 MHz grade
F79   dof_tile    6     sign-off      +0.224  0.0      +0.113   --         0      248,840        Release 1.4
F80   sylhet_dof  6     sign-off      +0.260  0.0      +0.098   --         0      492,782 cells  Release 1.4
X20   both        6     flat timing   +0.261  0.0      +0.099   --         --     --             Release 1.4
F81   dof_tile    6     release       +0.224  0.0      +0.113   --         0      248,840        Release 1.4
F82   sylhet_dof  6     release       +0.260  0.0      +0.098   --         0      492,782 cells  Release 1.4
V1    both        6     hand-off      --      --       --       --         --     --             Release 1.5
V2    both        6     hand-off      --      --       --       --         --     --             Release 1.5
H1    sylhet_dof  6     halo, 5 um    --      --       --       --         0      --             Release 1.5
H2    sylhet_dof  6     halo, 1 um    --      --       --       --         0      --             Release 1.5
F83   dof_tile    6     sign-off      +0.224  0.0      +0.113   --         0      248,840        Release 1.5
F84   sylhet_dof  6     sign-off      +0.260  0.0      +0.098   --         0      492,782 cells  Release 1.5
X21   both        6     flat timing   +0.261  0.0      +0.099   --         --     --             Release 1.5
F85   dof_tile    6     sign-off      +0.224  0.0      +0.113   --         0      248,840        Release 1.5
F86   sylhet_dof  6     sign-off      +0.260  0.0      +0.098   --         0      492,782 cells  Release 1.5
X22   both        6     flat timing   +0.261  0.0      +0.099   --         --     --             Release 1.5
F87   dof_tile    6     release       +0.224  0.0      +0.113   --         0      248,840        Release 1.5
F88   sylhet_dof  6     release       +0.260  0.0      +0.098   --         0      492,782 cells  Release 1.5
V3    both        6     hand-off      --      --       --       --         --     --             Release 1.5
H3    sylhet_dof  6     halo, 5 um    --      --       --       --         0      --             Release 1.5
S4    sylhet_dof  6     synthesis     --      --       --       --         --     24,342 cells   Memory self-test
G45   sylhet_dof  6     route margin  --      --       --       18         --     --             Memory self-test
G46   sylhet_dof  6     route margin  --      --       --       111        --     --             Memory self-test
G47   sylhet_dof  6     route margin  --      --       --       108        --     --             Memory self-test
G48   sylhet_dof  6     route margin  --      --       --       58         --     --             Memory self-test
G49   sylhet_dof  6     route margin  --      --       --       53         --     --             Memory self-test
G50   sylhet_dof  6     route margin  --      --       --       13         --     --             Memory self-test
R22   sylhet_dof  6     routed        +0.132  0.0      +0.131   8          0      --             Memory self-test
F89   sylhet_dof  6     timing        +0.141  0.0      +0.103   --         --     --             Memory self-test
F90   sylhet_dof  6     sign-off      +0.141  0.0      +0.103   --         0      215.43 mW      Memory self-test
X23   both        6     flat timing   +0.142  0.0      +0.083   --         --     --             Memory self-test
W1    both        6     power, flat   --      --       --       --         --     216.17 mW      Power of the test modes
W2    both        6     power, flat   --      --       --       --         --     215.61 mW      Power of the test modes
W3    both        6     power, flat   --      --       --       --         --     155.46 mW      Power of the test modes
W4    both        6     scan shift    --      --       --       --         --     59.73 mW       Power of the test modes
W5    both        6     scan shift    --      --       --       --         --     60.08 mW       Power of the test modes
W6    both        6     self-test     --      --       --       --         --     89.07 mW       Power of the test modes
W7    both        6     self-test     --      --       --       --         --     89.13 mW       Power of the test modes
W8    both        6     scan shift    --      --       --       --         --     61.67 mW       Power of the test modes
W9    both        6     scan shift    --      --       --       --         --     61.98 mW       Power of the test modes
W10   both        6     scan shift    --      --       --       --         --     84.48 mW       Power of the test modes
W11   both        6     power, flat   --      --       --       --         --     216.82 mW      Power of the test modes
F91   sylhet_dof  6     sign-off      +0.141  0.0      +0.103   --         0      215.43 mW      Memory self-test
F92   dof_tile    6     sign-off      +0.224  0.0      +0.113   --         0      248,840        Memory self-test
X24   both        6     flat timing   +0.142  0.0      +0.083   --         --     --             Memory self-test
W12   both        6     self-test     --      --       --       --         --     89.13 mW       Power of the test modes
W13   both        6     scan shift    --      --       --       --         --     61.67 mW       Power of the test modes
V4    both        6     hand-off      --      --       --       --         --     --             Release 1.6
H4    sylhet_dof  6     halo, 5 um    --      --       --       --         0      --             Release 1.6
F93   dof_tile    6     sign-off      +0.224  0.0      +0.113   --         0      248,840        Release 1.6
F94   sylhet_dof  6     sign-off      +0.141  0.0      +0.103   --         0      215.43 mW      Release 1.6
X25   both        6     flat timing   +0.142  0.0      +0.083   --         --     --             Release 1.6
W14   both        6     self-test     --      --       --       --         --     89.13 mW       Release 1.6
W15   both        6     scan shift    --      --       --       --         --     61.67 mW       Release 1.6
V5    both        6     hand-off      --      --       --       --         --     --             Release 1.6
H5    sylhet_dof  6     halo, 5 um    --      --       --       --         0      --             Release 1.6
F95   dof_tile    6     sign-off      +0.224  0.0      +0.113   --         0      248,840        Release 1.6
F96   sylhet_dof  6     sign-off      +0.141  0.0      +0.103   --         0      215.43 mW      Release 1.6
X26   both        6     flat timing   +0.142  0.0      +0.083   --         --     --             Release 1.6
F97   dof_tile    6     release       +0.224  0.0      +0.113   --         0      248,840        Release 1.6
F98   sylhet_dof  6     release       +0.141  0.0      +0.103   --         0      215.43 mW      Release 1.6
V6    both        6     hand-off      --      --       --       --         --     --             Release 1.6
H6    sylhet_dof  6     halo, 5 um    --      --       --       --         0      --             Release 1.6
F97   dof_tile    6     release       +0.224  0.0      +0.113   --         0      248,840        Release 1.6
F98   sylhet_dof  6     release       +0.141  0.0      +0.103   --         0      215.43 mW      Release 1.6
T14   dof_tile    6     routed        +0.221  0.0      +0.124   --         0      248,840        Metal fill and density
F99   dof_tile    6     sign-off      +0.224  0.0      +0.113   --         888    248,840        Metal fill and density
T15   dof_tile    6     routed        +0.223  0.0      +0.124   --         0      248,840        Metal fill and density
F100  dof_tile    6     sign-off      +0.224  0.0      +0.113   --         2      248,840        Metal fill and density
T16   dof_tile    6     routed        +0.223  0.0      +0.124   --         0      248,840        Metal fill and density
F101  dof_tile    6     sign-off      +0.224  0.0      +0.113   --         0      248,840        Metal fill and density
R23   sylhet_dof  6     routed        +0.176  0.0      +0.088   --         0      --             Metal fill and density
G51   sylhet_dof  6     route margin  --      --       --       13         --     --             Metal fill and density
R24   sylhet_dof  6     routed        +0.026  0.0      +0.123   --         0      --             Metal fill and density
R25   sylhet_dof  6     routed        +0.101  0.0      +0.125   --         0      --             Metal fill and density
R26   sylhet_dof  6     routed        +0.135  0.0      +0.125   --         0      --             Metal fill and density
G52   sylhet_dof  6     route margin  --      --       --       15         --     --             Metal fill and density
R27   sylhet_dof  6     routed        +0.088  0.0      +0.120   --         0      --             Metal fill and density
G53   sylhet_dof  6     route margin  --      --       --       17         --     --             Metal fill and density
R28   sylhet_dof  6     routed        +0.109  0.0      +0.124   --         0      --             Metal fill and density
G54   sylhet_dof  6     route margin  --      --       --       21         --     --             Metal fill and density
R29   sylhet_dof  6     routed        +0.088  0.0      +0.120   --         0      --             Metal fill and density
G55   sylhet_dof  6     route margin  --      --       --       17         --     --             Metal fill and density
F102  sylhet_dof  6     sign-off      +0.173  0.0      +0.064   --         0      216.15 mW      Metal fill and density
F103  dof_tile    6     sign-off      +0.224  0.0      +0.113   --         0      248,840        Metal fill and density
R30   sylhet_dof  6     routed        +0.009  0.0      +0.105   --         0      --             Metal fill and density
G56   sylhet_dof  6     route margin  --      --       --       12         --     --             Metal fill and density
F104  sylhet_dof  6     slack only    -0.000  -0.000   +0.103   --         --     --             Metal fill and density
R31   sylhet_dof  6     routed        -0.018  -0.018   +0.068   --         0      --             Metal fill and density
G57   sylhet_dof  6     route margin  --      --       --       17         --     --             Metal fill and density
F105  sylhet_dof  6     slack only    -0.065  -0.081   +0.072   --         --     --             Metal fill and density
R32   sylhet_dof  6     routed        +0.044  0.0      +0.108   --         0      --             Metal fill and density
G58   sylhet_dof  6     route margin  --      --       --       21         --     --             Metal fill and density
F106  sylhet_dof  6     slack only    +0.012  0.0      +0.121   --         --     --             Metal fill and density
R33   sylhet_dof  6     routed        +0.012  0.0      +0.077   --         0      --             Metal fill and density
F107  sylhet_dof  6     slack only    +0.017  0.0      +0.075   --         --     --             Metal fill and density
R34   sylhet_dof  6     routed        -0.093  -0.286   +0.052   --         0      --             Metal fill and density
J1    both        6     signal nets   --      --       --       --         --     57.0% top      Signal-net current and
                                                                                                 peak supply current
J3    both        6     peak current  --      --       --       --         --     248.9 mA       Signal-net current and
                                                                                                 peak supply current
J4    both        6     peak current  --      --       --       --         --     260.2 mA       Signal-net current and
                                                                                                 peak supply current
J5    both        6     power, mean   --      --       --       --         --     151.66 mW      Signal-net current and
                                                                                                 peak supply current
F108  dof_tile    6     sign-off      +0.224  0.0      +0.113   --         0      248,840        Release 1.7
F109  sylhet_dof  6     sign-off      +0.012  0.0      +0.121   --         0      216.77 mW      Release 1.7
X27   both        6     flat timing   +0.013  0.0      +0.111   --         --     --             Release 1.7
W16   both        6     self-test     --      --       --       --         --     90.55 mW       Release 1.7
W17   both        6     scan shift    --      --       --       --         --     63.04 mW       Release 1.7
E1    both        6     current, EM   --      --       --       --         --     36.4% worst    Release 1.7
J6    both        6     signal nets   --      --       --       --         --     80.5% top      Release 1.7
J7    both        6     peak current  --      --       --       --         --     253.7 mA       Release 1.7
F110  dof_tile    6     release       +0.224  0.0      +0.113   --         0      248,840        Release 1.7
F111  sylhet_dof  6     release       +0.012  0.0      +0.121   --         0      216.77 mW      Release 1.7
V7    both        6     hand-off      --      --       --       --         --     --             Release 1.7
H7    sylhet_dof  6     read-back     --      --       --       --         --     --             Release 1.7
V8    both        6     hand-off      --      --       --       --         --     --             Release 1.7
H8    sylhet_dof  6     halo, 5 um    --      --       --       --         0      --             Release 1.7
F112  dof_tile    6     sign-off      +0.224  0.0      +0.113   --         0      248,840        Release 1.7
F113  sylhet_dof  6     sign-off      +0.012  0.0      +0.121   --         0      216.77 mW      Release 1.7
X28   both        6     flat timing   +0.013  0.0      +0.111   --         --     --             Release 1.7
W18   both        6     self-test     --      --       --       --         --     90.55 mW       Release 1.7
W19   both        6     scan shift    --      --       --       --         --     63.04 mW       Release 1.7
E2    both        6     current, EM   --      --       --       --         --     36.4% worst    Release 1.7
N1    both        6     correlation   --      --       --       --         --     0.494 apart    Flow timing against the
                                                                                                 sign-off
N2    both        6     correlation   --      --       --       --         --     0.276 apart    Flow timing against the
                                                                                                 sign-off
N3    both        6     correlation   --      --       --       --         --     0.266 apart    Flow timing against the
                                                                                                 sign-off
T17   dof_tile    6     routed        +0.169  0.0      +0.123   --         0      248,840        Flow timing against the
                                                                                                 sign-off
R35   sylhet_dof  6     global route  -0.319  -4.405   +0.028   711        --     3,878,525      Flow timing against the
                                                                                                 sign-off
R36   sylhet_dof  6     global route  -9.857  -866.3   +0.066   15,123     --     3,875,368      Flow timing against the
                                                                                                 sign-off
R37   sylhet_dof  6     routed        +0.272  0.0      +0.140   12         0      3,873,278      Flow timing against the
                                                                                                 sign-off
G59   sylhet_dof  6     route margin  --      --       --       18         --     --             Flow timing against the
                                                                                                 sign-off
F114  sylhet_dof  6     sign-off      +0.259  0.0      +0.152   --         --     --             Flow timing against the
                                                                                                 sign-off
F115  sylhet_dof  6     power         --      --       --       --         --     103.55 mW top  Flow timing against the
                                                                                                 sign-off
R38   sylhet_dof  6     routed        +0.219  0.0      +0.107   10         0      3,839,270      Flow timing against the
                                                                                                 sign-off
G62   sylhet_dof  6     route margin  --      --       --       18         --     --             Flow timing against the
                                                                                                 sign-off
F116  sylhet_dof  6     sign-off      +0.220  0.0      +0.107   --         --     --             Flow timing against the
                                                                                                 sign-off
F117  sylhet_dof  6     power         --      --       --       --         --     102.57 mW top  Flow timing against the
                                                                                                 sign-off
R39   sylhet_dof  6     routed        +0.310  0.0      +0.151   5          0      3,862,391      Flow timing against the
                                                                                                 sign-off
G60   sylhet_dof  6     route margin  --      --       --       9          --     --             Flow timing against the
                                                                                                 sign-off
F118  sylhet_dof  6     sign-off      +0.300  0.0      +0.140   --         --     104.04 mW top  Flow timing against the
                                                                                                 sign-off
R40   sylhet_dof  6     global route  +0.229  0.0      +0.135   7          --     3,863,217      Flow timing against the
                                                                                                 sign-off
G61   sylhet_dof  6     route margin  --      --       --       5          --     --             Flow timing against the
                                                                                                 sign-off
K1    dof_tile    6     fill probe    --      --       --       --         --     133.703 pF     Timing with the metal
                                                                                                 fill
K2    both        6     fill timing   -0.425  --       --       --         --     --             Timing with the metal
                                                                                                 fill
K3    both        6     fill timing   -0.412  --       +0.102   --         --     674.4 pF top   Timing with the metal
                                                                                                 fill
K4    dof_tile    6     fill cases    --      --       --       --         --     13 of 13       Timing with the metal
                                                                                                 fill
K5    both        6     fill timing   -0.412  --       +0.102   --         --     --             Timing with the metal
                                                                                                 fill
K6    both        6     fill timing   +0.185  --       +0.120   --         --     --             Timing with the metal
                                                                                                 fill
K7    both        6     fill timing   +0.185  --       +0.120   --         --     668.5 pF top   Timing with the metal
                                                                                                 fill
L1    sylhet_dof  6     SRAM model    --      --       --       --         --     478,978 words  Line SRAM model against
                                                                                                 the kit's
L2    sylhet_dof  6     SRAM cases    --      --       --       --         --     7 of 7         Line SRAM model against
                                                                                                 the kit's
L3    sylhet_dof  6     SRAM model    --      --       --       --         --     8 of 8 fail    Line SRAM model against
                                                                                                 the kit's
L4    sylhet_dof  6     bench, kit    --      --       --       --         --     4 runs pass    Line SRAM model against
                                                                                                 the kit's
L5    sylhet_dof  6     bench cases   --      --       --       --         --     1 of 1         Line SRAM model against
                                                                                                 the kit's
N4    sylhet_dof  6     correlation   --      --       --       --         --     0.391 apart    Flow timing against the
                                                                                                 sign-off
M1    sylhet_dof  6     fill probes   --      --       --       --         --     50 variants    Metal fill and density
M2    sylhet_dof  6     fill, clear   --      --       --       --         --     2,213 nets     Metal fill and density
M3    sylhet_dof  6     DRC           --      --       --       --         0      --             Metal fill and density
M4    sylhet_dof  6     fill probes   --      --       --       --         --     dropped        Metal fill and density
M5    sylhet_dof  6     fill          --      --       --       --         --     R32's fill     Metal fill and density
M6    dof_tile    6     fill          --      --       --       --         --     T16's fill     Metal fill and density
R41   sylhet_dof  6     routed        +0.267  0.0      +0.147   5          0      3,862,391      Metal fill and density
K8    both        6     fill timing   +0.185  --       +0.120   --         --     --             Timing with the metal
                                                                                                 fill
K9    both        6     fill timing   +0.185  --       +0.120   --         --     667.9 pF top   Timing with the metal
                                                                                                 fill
====  ==========  ====  ============  ======  =======  =======  =========  =====  =============  ========================
