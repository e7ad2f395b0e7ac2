Config registers' load enables reduced per address
==================================================

Run ``top_grid_ways``'s top sign-off missed setup by 33.6 ps at the slow
corner in func mode on 49 endpoints of ``ste_config``'s small registers
(``sweep_interval[11]`` worst, runs/top_grid_ways.rst). The path runs from a
data bit of the ingress head through the NAT range compare
(``head_data[13:0] > head_data[29:16]``), the write status and ``write_ok``
into the load enables of every register in the block's write ``case``.

The range compare can refuse a write only at ``CFG_NAT_RANGE``. Each load
enable now uses the write status reduced for its address:

=======================================  ===============================================
Addresses                                Load enable
=======================================  ===============================================
``CONTROL`` to ``SWEEP_INTERVAL``        ``write_valid && !mbist_mode`` (``open_write_ok``)
``NAT_BASE``                             ``open_write_ok && table_empty``
                                         (``protected_write_ok``)
``NAT_RANGE``                            ``protected_write_ok && !range_refused``
``MBIST_CONTROL``                        ``write_valid && mbist_mode``
=======================================  ===============================================

The two reduced terms are the ones that the clock gates already used
(runs/config_gate_enables.rst), renamed from ``mask_write_ok`` and
``secret_write_ok``. ``write_ok`` is gone; the write status that the answer
reports is unchanged.

Equivalence
-----------

The module of commit ``4bdb144`` (renamed ``ste_config_old``) and the new one
were compared by Yosys with the clock-gate wrapper as a black box, by the
script of runs/config_gate_enables.rst::

  read_slang rtl/ste_pkg.sv gate_stub.sv old.sv rtl/ste_config.sv \
    --top ste_config_old --top ste_config
  proc; opt_clean
  equiv_make ste_config_old ste_config equiv
  hierarchy -top equiv
  equiv_simple -seq 2
  equiv_induct -seq 2
  equiv_status -assert

It ends with ``Of those cells 1760 are proven and 0 are unproven`` and
``Equivalence successfully proven!``. With ``!range_refused`` dropped from
the NAT range register's enable, the same script leaves 29 cells unproven
(``nat_first``, ``nat_last`` and ``nat_restart`` among them) and exits with
an error, so the proof sees the difference it is meant to. ``make lint``,
``make unit`` and ``make bench`` (every test, ``bench passed``) pass on the
new RTL.

The timing effect is measured in the next top run.
