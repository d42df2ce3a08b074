Trial synthesis of the late change
==================================

``scripts/eco_trial.sh`` copies rtl/ twice, applies ``eco/supp_weight.patch``
to one copy and maps both with the same Yosys script (hierarchy kept, slow
Liberty). Run at commit e773cee::

   frozen partition cells   53464
   frozen ctx cells         1381
   changed ctx cells        1500
   difference               119
   3% of the partition      1603
   ECO TRIAL PASS

The weight multiplies the 8-bit supplemental gain by w (0 to 8) and drops
three bits, where the gain register loads from the context read register, so
the change costs 119 cells against the 1,603 that 3% allows. A flat mapping
of both copies differed by 514 cells, most of it ABC restructuring logic that
the patch does not touch, so the script compares the ``ctx`` module alone.
After the partition's pipelining (commit 03cdeec) the same script gives::

   frozen partition cells   54423
   frozen ctx cells         1364
   changed ctx cells        1513
   difference               149
   3% of the partition      1632
   ECO TRIAL PASS

The script was seen to fail on a wrong input, a patch in
tests/cases/eco_fault/ that puts a 32 by 32 bit multiplier on the gain::

   changed ctx cells        6262
   difference               4898
   3% of the partition      1632
   ECO TRIAL FAIL

Placed timing of the new path is not measured yet.
