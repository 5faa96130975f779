Engine port register skew
=========================

The release build's engine failed one sign-off item, the clock skew of its
port registers::

  FAIL  clocks       port_skew/func/SS/core_clk: 0.054055 ns (at most 0.045455),
                     u_weight_loader.g_entry[0].entry_q[95]$_DFF_P_/CLK at 0.4188,
                     mean 0.3648; 92 of 1147 port registers over

The limit is 5% of the core period around the mean clock arrival of all the
engine's registers, the same mean from which the port budgets count. A list
of the 1,147 port registers of the routed database with their arrivals at SS
(own session, the release build's parasitics) put the 254 registers of the
weight loader's two input entries between 378 and 419 ps, against 352 to 359
ps for the partial-sum outputs and 374 to 380 ps for the activation inputs.
The mean of all registers (364.8 ps) is set by the 4,560 deskew registers of
the south band.

The two entries are 128-bit registers, each behind one clock gate, capturing
``wgt_data``. Placement had spread each entry over 170 um of the north band,
beside the tap table and row registers that read the head entry. The gate's
tree then ran from the gate at x = 50 um to a buffer at x = 111 um and on to
leaf buffers as far as x = 187 um, and the far leaves arrived 41 ps after the
near ones. At the clock tree stage the same registers read 365 to 398 ps
(estimate), and routing added about 20 ps on the long branches. Tree options
did not help: a skew bound of 60 ps gave a tree of 95 ps skew, building without
timing 59 ps, no useful skew or gate copies changed nothing, and the layout
tool's own tree repair on the routed engine took the skew from 99 to 88 ps
only.

The fix places both entries with their clock gates in the north-west corner
region beside the weight pins (commit 8d71193). On a trial of that floorplan
on the flow of 995d7fd, routed and repaired:

===========================================  ==============  ===============
port registers at SS                         release build   corner trial
===========================================  ==============  ===============
weight loader entries                        378 to 419 ps   339 to 344 ps
mean of all registers                        364.8 ps        329.4 ps
farthest port register from the mean         54.1 ps         32.4 ps
===========================================  ==============  ===============

The release build's figures are sign-off's; the trial's are own measurements
of its routed database before the ECO stage. Sign-off of the trial's final
engine passed the clock check::

  PASS  clocks       21 of 21 items passed
        port_skew/func/SS/core_clk: 0.032337 ns (at most 0.045455),
        u_tap_table.g_entry[11].lo_q[15]$_DFF_P_/CLK at 0.3624, mean 0.3301;
        0 of 1149 port registers over

The same run failed setup by 3.6 ps on ``rst_n`` into
``u_weight_loader.ready_q``, where the ECO stage had left +4.0 ps, because the
stage and sign-off count the input budgets from different registers near the
mean. The ECO stage now repairs the engine to 10 ps (commit 9cd35eb). The trial's route ended with no
router violation, and its first detailed-route pass had 10,412 violations
against 13,982 on the release build, since the weight bus now ends in the
corner and only the head entry's 128 bits cross the north band.
