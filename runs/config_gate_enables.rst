Config clock-gate enables without the NAT range compare
=======================================================

The clean build's top sign-off run (``clean_signoff``) missed setup by
52.5 ps at the slow corner in func mode on the enables of the hash-secret and
key-mask clock gates in ``ste_config``. The path starts at a data bit of the
ingress head and runs through the NAT range compare
(``head_data[13:0] > head_data[29:16]``), the write status and ``write_ok``
into every gate. The gates sit upstream of their registers, so the tree
clocks them about 160 ps before the register that launches the data::

   0.4076 ^ u_ingress.head_entry[69]_reg/CLK (SDFHx1_ASAP7_75t_L)
   1.0857 ^ u_config.g_secret[0].u_low_gate.u_icg_part1/ENA (ICGx1_ASAP7_75t_R)
   1.1338 ^ u_config.g_secret[0].u_low_gate.u_icg_part1/CLK (ICGx1_ASAP7_75t_R)
  -0.0843   library setup time
  -0.0525   slack (VIOLATED)

At a secret address the write is refused only in MBIST mode or when the
table is not empty, and at a mask address only in MBIST mode. The range
compare applies to the NAT range address alone. The gates' enables now use
these reduced terms (``secret_write_ok``, ``mask_write_ok``), and the status
that the response reports is unchanged.

Equivalence
-----------

The old and new ``ste_config`` were compared by Yosys with the clock-gate
wrapper as a black box, so that each gate's enable is a compared output::

  read_slang rtl/ste_pkg.sv gate_stub.sv old.sv rtl/ste_config.sv \
    --top ste_config_old --top ste_config
  proc; opt_clean
  equiv_make ste_config_old ste_config equiv
  hierarchy -top equiv
  equiv_simple -seq 2
  equiv_induct -seq 2
  equiv_status -assert

The proof ends with ``Of those cells 1761 are proven and 0 are unproven``
and ``Equivalence successfully proven!``. With ``table_empty`` dropped from
the secret enables, the same script stops with 8 unproven cells at
``g_secret[0].u_low_gate``, so the proof sees the difference it is meant to.
``make lint``, ``make unit`` and ``make bench`` pass on the new RTL.

The timing effect is measured in the next top run.
