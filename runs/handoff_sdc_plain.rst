Plain hand-off SDC, read back at three corners
==============================================

The hand-off SDC of each mode was a text copy of the project constraints in
which each call of the sign-off procedure was replaced by the options it had
returned. The copy therefore kept the Tcl of the project constraints: the
variables that hold the port lists and the procedure's options, ``{*}``, and the
two ``if`` blocks on ``::clock_tree_built``, whose default the copy changed to
1 in the reader's session. A chip's timer reads an SDC as constraints and not
as a program, so such a file cannot be handed off. The check read the copy at
the slow corner only and compared two slack figures, so it did not find this.
An excerpt of the release's ``dru_func.sdc``::

    if {![info exists ::clock_tree_built]} {
      set ::clock_tree_built 1
    }
    set core_outside {-clock clk_core -reference_pin {u_right_buffer.g_assembly[0].value[3]$_DFF_P_/CLK}}
    set_input_delay {*}$core_outside -max 5.47 $matcher_inputs

The view script now runs the project constraints a second time, in a safe
Tcl interpreter in which every SDC command and object query only records its
words, and the procedure's calls are answered by the session with all three
corners loaded. Tcl thus resolves the variables, expressions and conditions,
and the copy holds only the SDC commands that ran, with their values. The
comments stay with the commands that they explain, and paragraphs that run no
SDC command (the procedure's ``source`` line, the settings of variables) are
left out. The same excerpt now reads::

    set_propagated_clock [all_clocks]
    set_input_delay -clock clk_core -reference_pin [get_pins {u_right_buffer.g_assembly[0].value[3]$_DFF_P_/CLK}] -max 5.47 [get_ports {in_valid in_left[*] in_right[*] in_disp[*] in_disp_valid in_sof in_eol in_eof in_config}]

The ``$`` in the reference pin belongs to the register's name and stands in
braces, where Tcl substitutes nothing.

The views check now rejects any command, also inside brackets, that is not an
SDC command, every variable read outside braces, ``{*}`` and
``::clock_tree_built``. Each copy is then read in ``sta`` at each corner with
only that corner's cell and SRAM libraries, the netlist and the corner's SPEF.
A session of ``sta`` with the project constraints and all three corners,
which chooses the same reference pins as the flow, gives the reference. The
check compares the worst setup and hold slack of every endpoint and of the
paths from every input and to every output, and check_setup's lists of
unconstrained ports and endpoints.

.. list-table::
   :header-rows: 1

   * - check of the base views
     - before (release 1.0 form)
     - after (commit d7db895)
   * - text of ``dru_func.sdc``
     - 31 faults: 2 ``if``, 4 ``set``, 8 ``{*}``, 12 variable reads, 4 lines
       on ``::clock_tree_built``, no reference pin in SDC form
     - none
   * - text of ``dru_shift.sdc``
     - 37 faults: 2 ``if``, 6 ``set``, 8 ``{*}``, 16 variable reads, 4 lines
       on ``::clock_tree_built``, no reference pin in SDC form
     - none
   * - read-back sessions
     - slow corner, worst slack only
     - slow, typical and fast, each alone
   * - endpoints compared, ``func`` / ``shift``
     - 0
     - 24,627 / 24,655 at each corner, largest difference 0.0 ps
   * - port paths compared, ``func`` / ``shift``
     - 0
     - 120 / 146 at each corner, largest difference 0.0 ps
   * - unconstrained in the copy only
     - not checked
     - none
   * - self-test cases
     - 5
     - 10, each failing as it must

The "before" row is the new check run on the release's form of the copies,
written on the same database. The figures come from a clone of commit 3b380ea
with the three changed files of commit d7db895 in build/hv/dru, built from
synthesis with four threads (``make views``). Its final DEF has the md5
0030892c394dae1465b34ca643fa785b of the released base. The read-back slack of
the copies:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typical setup / hold (ns)
     - fast setup / hold (ns)
   * - ``func``
     - +1.3580 / +0.4113
     - +1.9107 / +0.2395
     - +2.1745 / +0.1396
   * - ``shift``
     - +7.1636 / +0.4114
     - +7.8696 / +0.2366
     - +8.0548 / +0.1317

The self-test shows the copies failing with the period in a Tcl variable, the
clocks propagated under an ``if``, the load expanded with ``{*}`` and
``::clock_tree_built`` set, all on their text. A functional copy without its
``set_load`` fails on the comparison::

    dru_func.sdc at slow: worst hold slack 0.3826 ns, the project constraints give 0.4113 ns
    dru_func.sdc at slow: 50 port path(s) more than 2 ps apart, such as to in_ready max: 1.6742 against 1.7681

Both sides of the comparison are timed by ``sta``. The flow's own session
with all three corners times the port paths that count from a reference pin
differently: it takes the reference pin's early clock arrival with
reconvergence pessimism removal, where ``sta`` takes its late arrival. On
this database ``in_ready`` has a setup slack of 1.5662 ns there and 1.6742 ns
in ``sta``, and such port paths differ by up to 108 ps at the slow corner,
73 ps at the typical and 50 ps at the fast one. Register endpoints differ by a
few picoseconds (2.6 ps on one SRAM read path at the slow corner), which was
not followed further. A chip timer may treat the reference pin either way.

The eco-views and 60 fps views were not built. The ECO revision uses the same
rules. A build of the grade at commit 5161912 with four threads stopped in
global routing, where 34 edges overflowed by one track, before its views. The grade's two SDC files were resolved once against the base database,
which gave a core period of 6.313 ns and a matcher budget of 4.104 ns as plain
numbers, but they were not read back or compared.
