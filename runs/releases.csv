release,commit,period_ns,pins_moved,clk_slow_ns,clk_typ_ns,clk_fast_ns,clk_run,power_mw,power_run,note,source
1.0,068d491,7.41,first release,4.025,2.505,1.667,F17,219.2,F17,,"Sylhet-DOF integration notes at 068d491, sections Supply and Clocks"
1.1,2a0c2db,7.41,not recorded,4.516,,,R9,219.6,F27,the flow's mean on R9; on release 1.0 the flow read 4.226 ns where the sign-off read 4.025 (F17),"run record Release 1.1, sections Spares and capture on the 1.0 flow"
1.2,59622f8,7.41,none,,,,,219.63,F40,"ECO on release 1.1's layout, whose clock tree it keeps","run record Release 1.2, section Flat timing; Sylhet-DOF integration notes at 59622f8, section Release 1.2"
1.3,386e777,7.41,143 of 206 signal pins,3.566,2.201,1.421,F54,193.86,F54,,"run record Release 1.3; Sylhet-DOF integration notes at 386e777, sections Clocks and Release 1.3"
1.4,fc830a1,6.734,none (206 signal pins),2.896,1.810,1.209,F77,214.77,F77,,"README, section Targets and results; Sylhet-DOF integration notes at aea5cea, section Release 1.4"
1.5,9706e98,6.734,none (206 signal pins),2.896,1.810,1.209,F86,214.77,F86,"hand-off of release 1.4's layouts, signed off again",runs/release_1_5.rst; runs/signoff.csv
1.6,3f42a66,6.734,none (206 signal pins),3.714,2.290,1.489,F94,215.43,F94,memory self-test; the top laid out again,runs/release_1_6.rst; runs/signoff.csv
1.7,0fcceee,6.734,none (206 signal pins),3.323,2.070,1.378,F111,216.77,F111,metal fill and decaps; the top laid out again,runs/release_1_7.rst; runs/signoff.csv
1.8,80c7305,6.734,none (206 signal pins),3.112,1.934,1.270,F122,217.40,F122,"correlated parasitics, fill clear of critical wires; the top laid out again",runs/release_1_8.rst; runs/signoff.csv
