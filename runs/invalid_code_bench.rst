Metal-only ECO: testbench of the invalid result code
====================================================

The revision ``dru_metal_eco`` is the base revision with the configuration
register ``invalid_code`` at 0x34. Its testbench is
``eco/dru_invalid_code_tb.patch`` over ``tb/dru_tb.sv``, written from the
interface document and the specification without reading the RTL patch. The
model has ``metal_eco`` among its revisions, and ``tests/gen_cases.py
--revision metal_eco`` writes three runs of its own into
``tests/cases/metal_eco``. The released runs keep their base case files under
``+revision=metal_eco``, because none of them sets the code. The design
description is ``designs/dru_metal_eco.json``.

Model and case files
--------------------

The model masks a result (disparity 0, cost 255) only under ``metal_eco``,
only while the code copied at the frame's ``in_sof`` is 1, and only where the
valid bit is 0. It takes the code from the existing configuration path, so a
core reset clears it and an output reset leaves it. The model check gained
twelve cases of the code, and all its checks pass. The base and ECO case
files were written again in place and are unchanged, as the comparison
with the generator also shows::

    $ python3 tests/gen_cases.py && python3 tests/gen_cases.py --revision eco
    $ git status --short tests/cases            (nothing)
    $ python3 tests/gen_cases.py --check
    16 case files match their generator
    $ python3 tests/gen_cases.py --check --revision eco
    8 case files match their generator
    $ python3 tests/gen_cases.py --check --revision metal_eco
    6 case files match their generator

.. list-table::
   :header-rows: 1

   * - run
     - beats
     - results
     - valid
     - results that the code changes
   * - ``invalid_code``
     - 2,327
     - 2,240
     - 410
     - 1,094
   * - ``invalid_code_reset``
     - 1,473
     - 1,351
     - 291
     - 669
   * - ``invalid_code_flush``
     - 1,049
     - 891
     - 111
     - 401

Bench group
-----------

``signoff/dru_metal_eco.toml`` did not exist yet, so a configuration in
``build/tbC`` that includes ``signoff/dru.limits.toml`` and names
``designs/dru_metal_eco.json`` stood in for it. It was run on the copy that
``make metal-eco-rtl`` lays out from the RTL patch of commit 033bb21 and the
testbench patch of commit 16fa550, with the edges run of commit 3045b8c::

    $ make metal-eco-rtl
    $ signoff run build/tbC/dru_metal_eco.toml --only lock,design,bench --out build/signoff/metal-bench-C
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 12 s
    figures: bench_latency_cycles=28 bench_line_cycles=2720

The bench group took 12.6 s with the build, and its eleven runs 1.43 s of
simulation (``rtl_simulation_s``), against the 40 s allowed.

.. list-table::
   :header-rows: 1

   * - run
     - results compared
     - mismatches
     - frames ended early
   * - workload
     - 10,240
     - 0
     - 0
   * - random
     - 1,440
     - 0
     - 0
   * - config
     - 960
     - 0
     - 0
   * - edges
     - 1,427
     - 0
     - 0
   * - fits
     - 3,072
     - 0
     - 0
   * - reset_core
     - 795
     - 0
     - 2
   * - reset_out
     - 6,596
     - 0
     - 2
   * - lines
     - 10,336
     - 0
     - 0
   * - invalid_code
     - 2,240
     - 0
     - 0
   * - invalid_code_reset
     - 971
     - 0
     - 4
   * - invalid_code_flush
     - 743
     - 0
     - 2

After each core reset the next beat is offered in the first core cycle and
is taken at the fourth rising edge, once ``in_ready`` rises behind the reset
synchronizer. After each output reset it is taken at the first edge.

The same configuration with ``--only design,bench,coverage,mutants`` passed
coverage (98.98% of lines, 97.20% of branches) and mutants (29 of 30, and
17 of 20 in control logic). None of the 50 mutants fell in the new logic, and
its lines are all covered.

Flush run
---------

The first version of the patch (commit 6013f10) counted the writes of 0x34
after ``in_eof`` that found results of the frame still to leave, and failed
the flush run unless every write did. It counted from the acceptance of the
beat at the port. The input queue takes the beat before the frame's last
FIFO write, so the count stayed at 4 of 4 with ``+backpressure=0`` too and
could not fail. It was dropped (commit 16fa550). What the flush run tests
instead rests on its slow output, measured with the read-side copy below:

.. list-table::
   :header-rows: 1

   * - output of ``invalid_code_flush``
     - mismatches of the read-side copy at each of the four flushes
   * - ``out_ready`` held at 1 (``+backpressure=0``)
     - 2 (the last two results of row H-1)
   * - ``out_ready`` high one output cycle in four
     - 12 (the last twelve results of row H-1)

Checks seen failing
-------------------

Each wrong copy was made from ``build/dru_metal_eco/rtl`` in
``build/tbC/NAME/rtl``, with a copy of the design description that lists its
files, and run as::

    $ signoff run build/tbC/NAME.toml --only lock,design,bench --out build/tbC/signoff_NAME

The eight released runs pass on every copy.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - failing runs (errors)
   * - ``wrong_readside``
     - mask taken out of ``dru_refine`` and applied to the output register of ``dru_output``, on the ``clk_out`` side of the FIFO
     - invalid_code (6), invalid_code_reset (1), invalid_code_flush (48, first at frame 0 row 5 column 12)
   * - ``wrong_outreset``
     - ``invalid_code`` also cleared by ``rst_out_n``
     - invalid_code_reset (130), invalid_code_flush (126, first at frame 6 row 0 column 0)
   * - ``wrong_inside``
     - ``invalid_code`` written from the input port by every accepted beat to 0x34, past the frame's drop and hold
     - invalid_code (1,106), invalid_code_reset (68), invalid_code_flush (206)
   * - ``wrong_latereset``
     - ``invalid_code`` held at 0 for eight core cycles after the core reset ends
     - invalid_code_reset (130, first at frame 1 row 0 column 0)
   * - ``unpatched``
     - ``rtl/`` as released
     - invalid_code (1,094), invalid_code_reset (360), invalid_code_flush (273)

The first mismatch of the read-side copy::

    MISMATCH frame 0 row 5 column 12 (result 133): got sof 0 eol 0 eof 0 valid 0 cost 255 disp 0,
      expected sof 0 eol 0 eof 0 valid 0 cost 3 disp 119

A run of the code without ``+revision=metal_eco`` fails at once
(``BENCH FAIL 1 errors, the first: run 'invalid_code_flush' needs
+revision=metal_eco``). Two wrong copies of the model in ``build/tbC`` were
also seen failing. With the mask applied in every revision, the model check
failed "invalid code ignored by the base revision" and "released revisions
ignore 0x34". With any write of 0x34 setting the code, the model check
failed "invalid code takes bit 0 only" and "invalid code cleared between
frames", and the generator stopped with ``run config differs from the base
revision under metal_eco``.

Not checked
-----------

Gate-level simulation of the revision was not run, and neither was any
check that needs its layout. The bench group ran on a stand-in configuration
until ``signoff/dru_metal_eco.toml`` is committed. The testbench cannot see
at its ports when a held write of 0x34 is applied, so a later change of the
FIFO depth or of the output crossing needs the read-side copy run again to
show that the flush run still reaches the FIFO.
