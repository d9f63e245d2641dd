Planted faults
--------------

``make plants`` plants each fault of the committed table in its own copy of
the checkout and runs the check that the row names. The run passes only if
every check fails on its planted copy. ``make test`` depends on it.

The copies are plain file copies under ``build/plants``, so the working tree
and the repository are never changed. Each copy builds in its own folder, and
the content keys of the benches let a repeated run reuse them. Before the
planted copies, one unplanted copy runs every check that the table uses, and
a check that fails there leaves its rows unjudged, which fails the run. When
the table, the tools and every file of the checkout are unchanged since the
last passing run, that result is printed again instead.

Table
~~~~~

The table is ``tests/cases/plants/plants.txt``. A row is a block of
``field: value`` lines, and blocks are separated by a blank line.
``tools/plant_faults.py draw --count N --seed S`` appends rows and never
rewrites a row. A row leaves the table only if its copy does not build or its
logic has been deleted.

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``row``
     - name, ``P`` and a number
   * - ``file``
     - file of the line, relative to the checkout
   * - ``line``
     - content of the line, whitespace collapsed
   * - ``before``, ``after``
     - the nearest non-blank line above and below
   * - ``operator``
     - fault operator
   * - ``site``
     - index among the operator's sites on the line
   * - ``from``, ``to``
     - text replaced and its replacement
   * - ``check``
     - make target that must fail
   * - ``equivalent``
     - empty, or the reason why the fault cannot change any output
   * - ``drawn``
     - seed and position in the draw

A row shown to be equivalent is marked with ``tools/plant_faults.py
equivalent ROW REASON``. It stays listed, is not run, and another row is
drawn in its place.

Draw
~~~~

A draw picks a file group at random, then a file, a line and an operator, and
retries until the operator applies to the line. The last row of a draw comes
from the constraints or the flow when the table has no such row yet. Only
lines whose check is quick are drawn.

.. list-table::
   :header-rows: 1

   * - Files
     - Operators
     - Check
   * - ``rtl/rx/*.sv``
     - RTL
     - ``rx-tb``
   * - ``rtl/tx/*.sv``
     - RTL
     - ``txctrl-tx-tb``
   * - ``rtl/ctrl/*.sv``
     - RTL
     - ``txctrl-ctrl-tb``
   * - ``rtl/common/*.sv``
     - RTL
     - ``sim-common``
   * - ``constraints/deprec.lpf``
     - LPF
     - ``check-pins``
   * - ``flow/*.sh``, ``mk/flow.mk``
     - flow
     - ``lint-rtl`` for the Verilator line, otherwise ``synth``, ``pack`` or
       ``pnr``, which are not drawn

.. list-table:: Operators
   :header-rows: 1

   * - Operator
     - Change
   * - ``invert-condition``
     - ``if (c)`` becomes ``if (!(c))``, reset conditions excepted
   * - ``negate-equality``
     - ``==`` and ``!=`` exchanged
   * - ``swap-add-sub``
     - binary ``+`` and ``-`` exchanged outside brackets
   * - ``constant-by-one``
     - a literal changed by one, within its size
   * - ``swap-signals``
     - two signals of the same declared type exchanged on the right-hand side
       or in a condition, unless they are the operands of one commutative
       operator
   * - ``drop-or-term``, ``drop-and-term``
     - one operand of ``||``, ``|``, ``&&`` or ``&`` removed
   * - ``lpf-site``
     - a ``SITE`` moved to a free pin of the CABGA381 package
   * - ``lpf-io-type``
     - ``LVDS`` and ``LVCMOS33`` to ``LVCMOS25``, ``LVCMOS25`` to ``LVCMOS33``
   * - ``lpf-frequency``
     - a ``FREQUENCY`` lowered by 10 %
   * - ``lpf-drop-attribute``
     - ``DIFFRESISTOR``, ``PULLMODE`` or ``DRIVE`` removed
   * - ``lpf-vccio``
     - a bank ``VCCIO`` of 2.5 V set to 3.3 V and back
   * - ``flow-option``
     - one Verilator, yosys or nextpnr option replaced from a fixed list
       (``--85k`` by ``--45k``, ``-Wall`` by ``-Wno-fatal``, and so on)

Following a line
~~~~~~~~~~~~~~~~

A row finds its line by content, not by number. A line whose content matches
is taken, and the context decides between equal lines. When no line matches,
every line of the file is scored by its likeness to ``line`` (weight 0.6),
``before`` (0.2) and ``after`` (0.2). The best line is taken if it scores at
least 0.75 and leads the next by at least 0.05, and the run prints where it
followed the row. When the file is gone, the other files of its group are
searched. The fault is applied at the site whose text equals ``from`` and
``to``, or else at the same site index, which is printed as a rewrite. A line
that cannot be found, or one on which the operator no longer applies, fails
the run with the row named.

Outcomes
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Outcome
     - Meaning
     - Run
   * - caught
     - the check failed on the planted copy
     - pass
   * - escaped
     - the check passed on the planted copy
     - fail
   * - not built
     - a compile or read error (Verilator, Icarus, yosys, ``check_pins``),
       reported with the first error line
     - fail
   * - undecided
     - the check ran past its time limit (600 s)
     - fail
   * - not found
     - the line or the operator's site was not found
     - fail
   * - not judged
     - the check fails on the unplanted copy
     - fail
   * - equivalent
     - listed, not run
     - pass

A bench build that stops on a Verilator warning caused by the fault counts as
caught, and its evidence names the warning. ``make plants-selftest`` runs
``tests/cases/plants/selftest.txt`` first. It requires a row whose line does
not exist to be reported as not found, an LPF change checked by
``flow-selftest`` to escape, a row with a renamed line to be followed and
caught, and an equivalent row to be skipped.

Current rows
~~~~~~~~~~~~

Rows P1 to P4 were drawn with seed 1 and rows P5 and P6 with seed 2.

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Check
     - Result
   * - P1
     - ``rtl/rx/rx_pkg.sv``, the word CRC loop starts at bit 48 instead of 47
     - ``rx-tb``
     - caught, all five cases fail because no header passes its CRC and no
       lane receives a record
   * - P2
     - ``constraints/deprec.lpf``, ``tx_data[2]`` moved from H18 to M1
     - ``check-pins``
     - caught, bank-side rule (M1 is in bank 6)
   * - P3
     - ``rtl/tx/tx_core.sv``, the lane loop of ``pulled_seen`` starts at 1
     - ``txctrl-tx-tb``
     - caught, case ``present0`` fails
   * - P4
     - ``rtl/tx/tx_core.sv``, ``take[l]`` and ``to_slot[l]`` exchanged in
       ``pull_next``
     - ``txctrl-tx-tb``
     - caught, the bench's slot-write assertion fails in cycle 2
   * - P5
     - ``rtl/tx/tx_core.sv``, ``active`` and ``granted`` exchanged in
       ``decide``
     - ``txctrl-tx-tb``
     - caught, case ``present0`` fails
   * - P6
     - ``constraints/deprec.lpf``, ``rx_clk`` as ``LVCMOS25``
     - ``check-pins``
     - caught, io-type rule

From an empty ``build/plants``, ``make plants`` took 117 s with two jobs,
including 21 s for the selftest. The unplanted checks took 9 s to 26 s and
each planted check 10 s to 23 s.

Not covered
~~~~~~~~~~~

* Lines of ``flow/synth.sh`` and the nextpnr lines of ``mk/flow.mk`` are not
  drawn, because only ``synth`` or ``pack`` sees them and synthesis of the
  whole image takes about 12 minutes.
* ``rtl/idft``, ``rtl/lane`` and ``rtl/top`` are not in the drawn files.
* No row is checked by ``sim-common``, ``txctrl-ctrl-tb``, ``lint-rtl`` or
  ``make sim`` yet.
* ``check-pins`` has no rule for ``PULLMODE`` or ``DRIVE``, so a dropped
  pull-up on ``reset_n`` or ``spi_cs_n`` would not be seen by any check.
