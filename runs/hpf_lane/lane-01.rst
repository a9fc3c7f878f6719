====================================
lane-01, scan enable left unbuffered
====================================

This was the first placement of ``hpf_lane``, on the lane RTL as it stood just
before its first commit (53,843 cells at synthesis). The placement stage read
the functional constraints as they are, and these hold ``scan_en`` at 0 by
case analysis.

1. What was seen
================

The placed report at SS gave a worst setup slack of -178.4 ps and a TNS of
-9,964.6 ps over 107 endpoints. The electrical report listed every SE pin of
the swapped flops over its slew limit, as in these lines of
``report_check_types``::

    Pin                                    Limit    Slew   Slack
    u_hitcol.fifo_data[32]$_DFF_P_/SE     320.00 100110.99 -99790.99 (VIOLATED)
    u_hitcol.fifo_data[96]$_DFF_P_/SE     320.00 100110.98 -99790.98 (VIOLATED)

2. Cause
========

The scan swap connects SE of 9,822 flops and of every clock gate to
``scan_en``. ``repair_design`` leaves alone a net that case analysis holds
constant, so the net stayed a single unbuffered driver of about 10,000 pins.
Sign-off checks slew in every mode, and in shift the net switches.

3. Fix
======

The placement stage frees ``scan_en`` after reading the functional
constraints (``unset_case_analysis``), so that its net is buffered like any
other. The placed timing report still reads the constraints as written.
In lane-02 no slew, capacitance or fanout violation remains.

========================  ============  ============
Figure                    lane-01       lane-02
========================  ============  ============
SE pins over slew limit   all           0
WNS at SS                 -178.4 ps     -169.9 ps
TNS at SS                 -9,964.6 ps   -3,933.1 ps
========================  ============  ============

The slack figures also moved because the RTL changed between the two runs.
