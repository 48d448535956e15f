Run M1: the memory of a sign-off run, and where the 850 MHz sign-off can run
=============================================================================

Question: ``make signoff`` of commit 19d1fe0 ran the 850 MHz sign-off (``-j 3``) beside the spec
revision's route. Does that fit in the machine's 47 GB (no swap)?

Run M1 signs off run A3's base final database at 850 MHz once more,
``signoff run signoff/dir_slice_850.toml -j 3 --out build/signoff/mem_850_j3`` in A3's clone, and
samples the summed resident memory of the run's process tree every 2 s with
``runs/m1/memwatch.sh`` (threads counted once). The sampler started 4 min 20 s after the run; the
first sample already read 14.3 GB. The run shared the machine with the first stages of run R16.

Result
------

- ``SIGNOFF PASS dir_slice_850: 28 passed`` in 3,162 s on 3 threads (the record check passed in
  that clone; the lock is not applicable there).
- Peak 20.3 GB (the IR drop analysis's OpenROAD, 9.5 GB, beside the sign-off's own Python process,
  8 to 10 GB for the whole run). Time spent in each band, from the samples:

  ======== ========
  band     time
  ======== ========
  < 10 GB  310 s
  10-12 GB 1,822 s
  12-14 GB 396 s
  14-16 GB 112 s
  16-18 GB 104 s
  18-20 GB 64 s
  > 20 GB  14 s
  ======== ========

- Run A3's detailed route of the base on 12 threads peaked at 35.0 GB (``5_2_drt.log``,
  ``DRT-0267``), and held 27.5 to 28.5 GB through most of its passes.

Decision
--------

The route (up to 35.0 GB) and a sign-off run (10 to 20.3 GB) together exceed 47 GB, so the 850 MHz
sign-off cannot run beside the spec revision's route; the kernel would end the larger process, the
route. ``make signoff`` (commit 25799f2) runs the spec's route alone and the 850 MHz sign-off beside
the base's 800 MHz sign-off, 6 threads each, as run A3 ran its two sign-offs without a memory
failure. The spec's sign-off and the base's own checks (whose scan shift simulation builds with
Verilator) each run with no other sign-off beside them, as the R14 failure taught.
