Partition sign-off and its ECO
==============================

``signoff run signoff/user_demod.toml`` on the routed partition, first on
flow variant ``base`` (commit e1b4123 and after, 6_final at 23:39) and then
on variant ``eco``, the same database after ``flow/common/eco.tcl``.

The flow's own final report read WNS 0 and worst slack +0.03 ns, but it
times with the nominal extraction. Sign-off extracts with max RC at the slow
corner and min RC at the fast one, and found on ``base``::

    fail setup/func/slow_1p08V_125C: -0.38708 ns, u_ctx/rd_q[6]$_DFFE_PN0P_/Q to
         u_ctx/clear_estimates[2]$_DFFE_PN0P_/D; 10 of 19831 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.060789 ns ... 3 of 19829 endpoints miss
    fail slew/func/slow_1p08V_125C: 34 pins over; worst ... 3.096 ns (at most 2.507)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0] ...

The ECO reads the sign-off run's own SPEF files, which reproduced its
figures exactly (``worst slack max -0.39``, ``worst slack min -0.06``), adds a
buffer in front of each ``scan_out``, repairs slew, fanout, setup and hold,
and routes the nets of the 980 changed cells again (detailed routing ended
with 0 violations). On ``eco`` sign-off then found hold met at every corner,
slew down to 5 pins and the port buffers in place, but setup worse and 23
antenna violations, because the ECO's hold repair was allowed to break setup
(the inputs' hold buffers on ``bc_hdr`` paths) and it ran no antenna repair
after routing::

    fail setup/func/slow_1p08V_125C: -0.67516 ns (at least 0), bc_hdr to
         u_bc_in/chip_data[44]$_DFF_PN0_/D; 24 of 19831 endpoints miss
    fail nets: 23 nets break an antenna rule: net3130 on Metal4 at
         u_bc_in/header_q$_DFF_PN0_/D (ratio 509.56, at most 200.00) ...

================================  ==========  ==========  ==============
Item                              base        eco         limit
================================  ==========  ==========  ==============
setup WNS, func, slow (ns)        -0.387      -0.675      0
hold WNS, func, fast (ns)         -0.061      met         0
pins over slew, slow              34          5           0
pins over capacitance, slow       2           1           0
ports without a buffer            4           0           0
antenna nets                      0           23          0
LVS                               pass        pass
================================  ==========  ==========  ==============

The ECO script now repairs hold without breaking setup and repairs
antennas after routing, as the flow's routing step does. The round on
``eco`` with that script is variant ``eco2``; its figures are in the run
table when it has run.
