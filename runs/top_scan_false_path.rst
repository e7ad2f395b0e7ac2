Scan inputs false in func and mbist (run top_r12_scan_false_path)
=================================================================

Run ``top_r12_signoff`` left the top's setup open at the slow corner in func
and mbist. Its three worst endpoints were the ways' scan inputs (sign-off's
own lines)::

  fail setup/func/SS: -0.034546 ns (at least 0), test_scan_in[9] to u_way0/test_scan_in[1]; 13 of 13054 endpoints miss, by 0.1757 ns in all

Flat timing on ``top_r11`` read the same paths at -21.9 ps into
``u_way0/e3_row[2]_reg/SI`` (slow) and a hold miss of 1.9 ps into
``u_way3/e3_key[62]_reg/SI`` (fast), in func and mbist only.

Diagnosis
---------

In func and mbist the mode files hold ``test_scan_en`` at 0, so every scan
flop takes its D input. A scan input then reaches no state, and its path to
an SI pin is false in those modes. The ASAP7 scan flop's Liberty gives SI its
setup and hold checks without a condition on SE, so the case analysis alone
leaves the paths timed at 889 ps against the test pins' 445 ps budget. In
shift mode, where these paths carry the chains, they pass at both corners
(flat timing, slow: +9086 ps setup; fast: +1.4 ps hold).

Fix
---

``constraints/ste_func.sdc`` and ``constraints/ste_mbist.sdc`` set
``set_false_path -from [get_ports test_scan_in*]``, with the reason written
above it. The proof is ``checks/scan_input_proof.tcl``, which flat timing
runs in both modes on the final netlists of both levels: each of the 40 scan
inputs reaches at least one sequential pin, and every sequential pin reached
through buffers, inverters and the ways' hierarchy is a scan flop's SI pin
whose SE pin the case analysis holds at 0. The layout flow does not read the
mode files, so no stage of either level changes.

The proof was seen to fail on a bad input: with ``test_scan_en`` held at 1 in
a scratch copy of ``ste_func.sdc``, it gave::

  FAIL scan-input false path: 0 scan inputs reach no sequential pin (); 40 of 40 pins reached are not an SI pin with SE at 0 ({u_way3/e3_key[97]_reg/SI (SE at 1)} ...

and on the project's file::

  PASS scan-input false path: the 40 scan inputs reach 40 pins, each the SI pin of a scan flop with SE held at 0

Result
------

Sign-off's timing checks (``--only slack,exceptions,sdc,constrained,clocks``)
on ``top_r12``'s layout with the new files::

  fail setup/func/SS: -0.019777 ns (at least 0), u_hash.rows[25]_reg/QN to u_ingress.head_entry[4]_reg/D; 11 of 13014 endpoints miss, by 0.1142 ns in all

Setup at the top is now -19.8 ps (from -34.5 ps), 11 endpoints and 114.2 ps
in all (from 13 and 175.7 ps), all on the hash rows into the ingress head.
Flat timing on ``top_r12``'s final netlists (``make -j6
check-flat-timing``): the scan-input proof passes in func and mbist at both
corners, hold passes everywhere (worst +1.2 ps, func and mbist, fast), and
setup misses only at the slow corner in func and mbist, by the same 19.8 ps
on ``u_hash.rows[25]`` into ``u_ingress.head_entry[4]``. The clock balance
passes (ways 6.5 to 22.3 ps after the spine registers).

The remaining path runs from the hash rows through the row compare and the
ingress stall decision (about 0.8 ns of logic with its repeaters), and its
launch register is clocked 73 ps after its capture register. It stays open
under ``ste:slack``.

Later finding
-------------

The timing checks above were run without sign-off's crossing check. In the
clean-checkout run at this commit (runs/clean_fc7ef51.rst) the crossing
check failed: the false path makes the scan inputs asynchronous inputs in
func and mbist, and the ways' 32 scan inputs had no ``[[crossing]]`` entry.
Commit ``a867d00`` lists them as one crossing of scheme ``other`` for those
modes, with the proof above as its reason.

