Release run R1 for 1.0
======================

``make signoff`` ran from a fresh clone of commit 20a0ed6, with ``build/``
linked to an empty folder, on the 15-core, 47 GB machine with nothing else of
the project running after its first 90 minutes. It started at 20:03:54 and
followed the three-lane plan of ``doc/release.rst``.

Every layout that the run built is the same file as the one that the recorded
runs were signed off on. The final DEF of each level has the same checksum as
the one in the working build folder of S10, T15, E5 and TE1:

=============  ===============  ==================================
design         run it repeats   final DEF, MD5
=============  ===============  ==================================
rpu_slice      S10              ``20b9402414edadb5c14bc749679563b2``
rpu_top        T15              ``f1496ae28346206f1e91913bfcb8b815``
rpu_slice ECO  E5               ``5dec6187a1066455810645b2acd3f343``
rpu_top ECO    TE1              ``7543a05255f4c0f4a8af8274e4c8a5fc``
=============  ===============  ==================================

Steps
-----

=================  ====  =======  ========  =======  =========================================
step               lane  planned  measured  status   result
=================  ====  =======  ========  =======  =========================================
xcheck             C     2        0         passed   XCHECK PASS
gate-idle          C     3        2         passed
eco-synth          B     3        2         passed
slice-gds          A     115      104       passed
slice-signoff      A     22       16        passed   SIGNOFF PASS, 28 checks
top-gds            B     70       65        passed
slvt-share         C     2        0         passed
layout-figures     C     2        0         passed
well-taps          C     3        1         passed   every n-well piece holds a tap
scan-shift         C     17       17        passed   22 chains and 9,035 flops; 194 chains
                                                     and 79,557 flops
eco-slice          A     75       87        passed
eco-top            A     40       27        passed
top-signoff        B     70       75        passed   SIGNOFF OPEN, 28 passed, LVS well item
                                                     on its ``tool:`` row
slice-release      A     22       18        passed   SIGNOFF PASS, 29 checks
top-release        B     70       81        held     SIGNOFF FAIL, 29 passed, LVS well item
                                                     alone (held open by a ``tool:`` row)
flat-timing        C     25       28        passed   PASS in every mode and corner
eco-slice-signoff  A     25       20        passed   SIGNOFF PASS, 29 checks
idle-power         C     70       61        failed   the kernel's out-of-memory killer stopped
                                                     Verilator at 15.4 GB
top-eco-signoff    A     45       51        passed   SIGNOFF OPEN, LVS well item on its
                                                     ``tool:`` row
=================  ====  =======  ========  =======  =========================================

The steps not in the table had not ended when this record was written.

The top's LVS well item was tried again, as the sign-off command's notes ask
for every ``tool:`` row. It reports the same 5,448 n-wells without a tap
(``wells fail 5448 n-wells reach no tap``), and ``make well-taps`` on the same
GDS finds every piece tapped.

Idle power
----------

The idle-power step failed to build its gate-level bench:

.. code-block:: text

   %Error: Verilator threw signal 9. Suggest trying --debug --gdbbt
   Out of memory: Killed process 4809 (verilator_bin) anon-rss:15389592kB

The step waited for 18 GB of free memory and started at 00:36, but both tops'
sign-off runs (the frozen top's release run at 5 cores and the ECO top's
recorded run at 8 cores) grew beside it. The free memory fell to 9 GB at
00:51. The plan takes a sign-off run as 12 GB, which is too little for a top.
Nothing else was killed.
