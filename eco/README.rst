Engineering change 1: luma-only filtering
=========================================

Release 1.1 adds ``CTRL.CHROMA_BYPASS`` to the signed-off layout of release
1.0 as a functional change. The release's RTL, constraints and layout scripts
stay as they are, so ``make`` still builds the release 1.0 database, and the
change is built from it.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``luma_only.patch``
     - the change to the RTL, the reference model, the case generator and
       its cases, and the testbench, for ``patch -p1`` from the project's root
   * - ``relocate.py``
     - points the patched copy's ``design.json`` and case folder at the copy
   * - ``luma_only.tcl``
     - the edits on the routed netlist of release 1.0, found by query
   * - ``eco.mk``
     - the make targets of the change

``make eco1-src`` copies the sources to ``build/eco1/src`` and applies the
patch, and ``make eco1-synth`` synthesizes the copy with the block's script
into ``build/eco1/synth``. ``make eco1`` runs ``flow/eco_change.tcl`` with the
edits on the final database and SPEF of the release's own timing round, in
the flow variant ``eco1``, and writes ``build/mctf_eco1_final.def`` and
``.gds``. ``make eco1-equiv`` proves the final netlist of the change equal to
the patched RTL. Sign-off judges the change with ``signoff/mctf_eco1.toml``.

To change the patch, apply it to a clean checkout of the project, edit the
files there, and write the patch again with ``git diff --binary`` (new case
folders added with ``git add -N`` first). The layout edits must then be read
again against the patched RTL, because ``luma_only.tcl`` builds the same
function from gates and ``make eco1-equiv`` is the proof that it does.
