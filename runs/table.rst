Run table
=========

Every flow run at the slow corner, four threads, with the record that explains it.
Runs 009, 012 and 013 reached global routing, run 043 F reached detailed routing, runs 014, 023, 024 B, 028 B, 031 C, 035 A, 036 B, 040 B, 041 B and 045
reached the GDS. The setup figures of runs 031 A and 036 A are
the resizer's own view at the end of setup repair.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 001
     - 23da30d
     - synthesis
     -
     -
     -
     -
     -
     - 53,742
     - First synthesis and GRAIN_BINS
   * - 004 A
     - 23da30d
     - placement, ``repair_design``
     - -979.7
     - -2,995.6
     - 13.6
     -
     -
     - 58,131
     - Trial placement
   * - 004 B
     - fefec8e
     - detailed placement
     - -2,495.7
     - -6,143.2
     - 13.7
     -
     -
     - 60,213
     - Trial placement
   * - 006
     - 70318e2
     - floorplan
     - -183.1 (no wires)
     - -372.3
     -
     -
     -
     - 60,498
     - Floorplan timing after the read-data and BIST fixes
   * - 008 r3
     - 9394382
     - placement, ``repair_design``
     - -2,654.4
     - -10,897.3
     - 13.6
     -
     -
     - 63,188
     - Bounded placement repair
   * - 008 r3
     - 9394382
     - resizer stage
     - -1,117.7
     - -8,174.7
     - 13.6
     -
     -
     - 63,197
     - Bounded placement repair
   * - 009
     - fefec8e
     - global route (trial of the later stages)
     - -3,186
     -
     - -221
     - 15,040
     -
     -
     - Scan, clock tree and global route trial
   * - 010
     - d95446d
     - placement, ``repair_design``
     - -1,662.1
     - -6,505.0
     - 13.4
     -
     -
     -
     - Placement of the reduced RTL
   * - 010
     - d95446d
     - resizer stage
     - -934.6
     - -4,888.5
     - 13.4
     -
     -
     - 55,594
     - Placement of the reduced RTL
   * - 011
     - d95446d
     - placement, timing-driven, gain-based repair
     - -443.7
     - -504.1
     - 13.6
     -
     -
     -
     - Placement repair strategies
   * - 011
     - d95446d
     - resizer stage
     - -175.8
     - -270.3
     - 13.6
     -
     -
     - 61,698
     - Placement repair strategies
   * - 012
     - 4464bdc
     - global route, 15 um pin channels
     - -918.3
     -
     - -302.7
     - 11,399
     -
     -
     - Pin channel width
   * - 012
     - 4464bdc
     - global route, 30 um pin channels
     - -485.8
     -
     - -394.7
     - 5,255
     -
     -
     - Pin channel width
   * - 013
     - c902b02
     - placement, timing-driven, gain-based repair
     - -301.8
     - -50.7
     - 13.3
     -
     -
     -
     - Unit timing fixes
   * - 013
     - c902b02
     - resizer stage
     - -23.0
     - -2.0
     - 13.3
     -
     -
     - 62,851
     - Unit timing fixes
   * - 013
     - c902b02
     - clock tree
     - -227.6
     - -49.3
     - -87.0
     -
     -
     - 65,328
     - Unit timing fixes
   * - 013
     - c902b02
     - global route, before repair
     - -345.4
     - -136.3
     - -199.8
     - 1,805
     -
     -
     - Unit timing fixes
   * - 012
     - c902b02
     - global route, 40 um pin channels
     - -317.1
     - -107.6
     - -198.6
     - 931
     -
     -
     - Pin channel width

   * - 014
     - c902b02
     - global route, 40 um pin channels, new adjustments
     - -217.6
     - -78.9
     - -160.6
     - 0
     -
     - 65,082
     - First route
   * - 014
     - c902b02
     - detailed route, fill and GDS
     -
     -
     -
     -
     - 0 router violations
     -
     - First route
   * - 014
     - c902b02
     - sign-off, func at FF, extracted
     - +136.0
     -
     - -131.0
     -
     - 1,418 to 1,897 a window in 4 of 219 windows
     -
     - First route
   * - 017
     - 2044ee3
     - resizer stage
     - -22.7
     - -2.2
     - 13.5
     -
     -
     - 63,441
     - Placement of the profile-bins RTL
   * - 019 D
     - a57485d
     - global route, gates as tree sinks
     - -207.7
     - -83.4
     - -50.1
     - 0
     -
     - 68,666
     - Clock gates as tree sinks
   * - 019 F
     - a57485d
     - resizer stage, every endpoint repaired
     - -50.9
     - -0.7
     - -52.6
     -
     -
     - 63,536
     - Clock gates as tree sinks
   * - 019 F
     - a57485d
     - clock tree, setup and hold repaired
     - -113.5
     - -1.4
     - -1.8
     -
     -
     - 68,340
     - Clock gates as tree sinks
   * - 019 F
     - a57485d
     - global route
     - -130.3
     - -14.3
     - -65.0
     - 0
     -
     - 68,340
     - Clock gates as tree sinks
   * - 020
     - 48355bc
     - resizer stage, worst endpoint repaired
     - -21.9
     - -2.9
     -
     -
     -
     -
     - Lowpass ready path
   * - 020
     - 48355bc
     - resizer stage, every endpoint repaired
     - -4.7
     - -0.05
     - -52.7
     -
     -
     - 63,557
     - Lowpass ready path
   * - 020
     - 48355bc
     - clock tree, setup and hold repaired
     - -27.1
     - -0.37
     - -29.4
     -
     -
     -
     - Lowpass ready path
   * - 020
     - 48355bc
     - global route
     - -271.3
     - -25.3
     - -87.0
     - 0
     -
     - 68,199
     - Lowpass ready path
   * - 023
     - 48355bc
     - route repair, second global route
     - -207.5
     - -2.2
     - +4.6
     - 60
     -
     -
     - Routed layout of the lowpass ready RTL
   * - 023
     - 48355bc
     - detailed route, fill, GDS; sign-off timing at SS, extracted
     - -380.1
     - -31.0
     - -78.0
     - 0
     -
     -
     - Routed layout of the lowpass ready RTL
   * - 024 A
     - cf33019
     - global route with repair, every cell legalized
     - -205.7
     - -68.8
     - -74.1
     - 0
     -
     - 68,457
     - Timing repair at global route
   * - 024 B
     - cf33019
     - global route with repair, other cells held
     - -174.5
     - -11.2
     - +6.1
     - 0
     -
     - 68,461
     - Timing repair at global route
   * - 024 B
     - cf33019
     - detailed route, fill, GDS
     -
     -
     -
     -
     - 0
     -
     - Timing repair at global route
   * - 025
     - ad3325d
     - synthesis; timing at SS without wires after pre-placement fan-out repair
     - -55.1
     -
     -
     -
     -
     - 51,097
     - Client choice
   * - 027
     - 9f69977
     - synthesis; timing at SS without wires after pre-placement fan-out repair
     - +22.5
     -
     -
     -
     -
     - 51,275
     - Lowpass and inverse path timing
   * - 028 A
     - 98c3ac6
     - global route stage with repair
     - -168.7
     - -16.30
     - +3.0
     - 0
     -
     - 69,055
     - Full run of the write data selects
   * - 028 B
     - 98c3ac6
     - detailed route, GDS, sign-off (SS, extracted)
     - -172.7
     -
     - +4.1
     -
     - 0
     - 68,656
     - Full run of the write data selects
   * - 031 A
     - 98c3ac6
     - global route stage, stopped in hold repair
     - -118.5
     -
     -
     - 0
     -
     -
     - Full run with scan input branches
   * - 031 B
     - 414a197
     - global route stage with repair
     - -119.2
     - -1.46
     - -17.5
     - 0
     -
     - 69,767
     - Full run with scan input branches
   * - 031 C
     - 414a197
     - detailed route, GDS
     -
     -
     -
     -
     - 0
     -
     - Full run with scan input branches
   * - 035 A
     - 414a197
     - ECO round, second route, GDS
     - -168.6
     - -7.38
     - -3.2
     -
     - 0
     -
     - ECO round with a whole second route
   * - 035 B
     - 414a197
     - ECO round with dont-use first, second route, GDS
     - -315.8
     - -18.33
     - -63.5
     -
     - 0
     -
     - ECO round with a whole second route
   * - 036 A
     - be9016a
     - global route stage with design repair margins, stopped in setup repair
     - -159.7
     -
     -
     - 0
     -
     -
     - Full run of the frozen RTL with clock net split
   * - 036 B
     - be9016a
     - detailed route, GDS, own extraction
     - -173.0
     - -22.03
     - -9.2
     - 0
     - 0
     - 69,722
     - Full run of the frozen RTL with clock net split
   * - 037
     - be9016a
     - clock tree stage
     - -7.5
     - -0.08
     - -24.4
     -
     -
     - 69,457
     - Full run of the mended RTL
   * - 037 E
     - be9016a
     - global route stage with enable trees
     - -375.0
     - -20.09
     - 3.0
     - 0
     -
     - 69,765
     - Full run of the mended RTL
   * - 038 A
     - faaad8e
     - clock tree stage
     - -7.7
     - -0.02
     - -65.9
     -
     -
     - 70,848
     - Full run of the mended RTL
   * - 038 B
     - faaad8e
     - first global route with enable trees
     - -109.3
     - -6.92
     - -52.3
     - 0
     -
     - 70,895
     - Full run of the mended RTL
   * - 040 A
     - faaad8e
     - global route stage
     - -29.6
     - -0.36
     - -18.7
     - 0
     -
     - 71,024
     - Layout of the mended RTL
   * - 040 B
     - faaad8e
     - detailed route, GDS, sign-off of the first route, hold at FF
     - -51.9
     - -9.25
     - -23.2
     - 0
     - 0
     -
     - Layout of the mended RTL
   * - 041 A
     - faaad8e
     - global route stage with the second repair round
     - -2.1
     - -0.01
     - +3.8
     - 0
     -
     - 71,028
     - Level-3 hold, narrow chroma rate and row end straps
   * - 041 B
     - faaad8e
     - detailed route, GDS, sign-off slack of the first route, hold at FF
     - -56.2
     - -10.07
     - -11.2
     - 0
     - 0
     -
     - Level-3 hold, narrow chroma rate and row end straps
   * - 043 A
     - 004c6a0
     - clock tree stage
     - -9.4
     - -0.05
     - -31.9
     -
     -
     - 73,015
     - Level-3 hold, narrow chroma rate and row end straps
   * - 043 C
     - 004c6a0
     - first global route with 2 percent critical nets
     - -297.8
     - -15.33
     - -109.1
     - 0
     -
     -
     - Global route of run 043
   * - 043 D
     - 004c6a0
     - first global route with 5 percent critical nets
     - -276.0
     - -20.80
     - -77.4
     - 0
     -
     -
     - Global route of run 043
   * - 043 E
     - 004c6a0
     - first global route with 10 percent critical nets
     - -242.9
     - -12.35
     - -71.1
     - 0
     -
     -
     - Global route of run 043
   * - 043 B
     - 004c6a0
     - global route stage, 0.1 on M6
     - -75.4
     - -0.52
     - +9.5
     - 0
     -
     - 73,394
     - Global route of run 043
   * - 043 F
     - 004c6a0
     - first global route with 0 on M6 (e541527)
     - -114.5
     - -4.39
     - -68.5
     - 0
     -
     -
     - Global route of run 043
   * - 043 F
     - 004c6a0
     - global route stage with 0 on M6 (e541527)
     - -2.2
     - -0.006
     - +7.5
     - 0
     -
     - 73,252
     - Detailed route of run 043
   * - 043 F
     - 004c6a0
     - detailed route, the flow's own extraction at SS
     - -65.5
     - -1.66
     - -27.8
     -
     - 0
     -
     - Detailed route of run 043
   * - 044
     - 8161345
     - placement
     - -229.9
     -
     - -51.5
     -
     -
     -
     - Narrow chroma rate
   * - 044
     - 8161345
     - resizer stage
     - -5.4
     - -0.005
     - -51.5
     -
     -
     -
     - Narrow chroma rate
   * - 045
     - 77142e7
     - placement
     - -229.2
     - -71.64
     - -52.5
     -
     -
     - 68,083
     - Row fetch at 112 samples wide
   * - 045
     - 77142e7
     - resizer stage
     - -21.3
     - -0.02
     - -52.5
     -
     -
     - 68,076
     - Row fetch at 112 samples wide
   * - 045
     - 77142e7
     - clock tree stage
     - -56.6
     - -0.88
     - -36.6
     -
     -
     - 73,184
     - Row fetch at 112 samples wide
   * - 045
     - 77142e7
     - global route stage
     - -3.8
     - -0.016
     - +9.6
     - 0
     -
     - 73,365
     - Row fetch at 112 samples wide
   * - 045
     - 77142e7
     - detailed route
     -
     -
     -
     -
     - 0
     -
     - Row fetch at 112 samples wide

Bench runs are recorded in "First top-level bench" and "Workload rate at stripe
boundaries", the sign-off command's early checks in "Early constraint checks", and
the flat cell counts of each step in "Unit area reduction". The resizer stage of run
004 B had not finished its first iteration after 25 minutes; record "Bounded
placement repair" gives the cause.
