Starting point of the kit-update ECO
====================================

Before the kit-update ECO we timed the final database of the second sign-off run
(closure_pass.rst) on the updated kit. ``make kit`` derived the kit into build/kit
(``scripts/derive_kit.tcl``), and ``scripts/eco_start.tcl`` with ``KIT=updated`` and
``EXTRACTION=signoff`` read its Liberty, extracted the routed database with its rules (Metal1
to Metal5 capacitance times 1.12) and the sign-off cut resistances, scaled the capacitance by
1.12 at the slow corner and by 0.88 at the fast one, and counted the banned instances.

From ``build/eco_start/updated_signoff.txt``::

   setup at slow WNS  -0.581 ns  TNS   -16.044 ns
   hold  at fast WNS   0.063 ns  TNS     0.000 ns
   hold  at slow WNS   0.224 ns  TNS     0.000 ns
   setup at fast WNS   3.138 ns  TNS     0.000 ns
   failing endpoints, either corner: setup 39, hold 0

================================  =========
Banned master                     Instances
================================  =========
sg13g2_mux4_1                     0
sg13g2_nor4_1                     178
sg13g2_nor4_2                     7
sg13g2_dlygate4sd1_1              0
sg13g2_dlygate4sd2_1              0
total, of 66,834 standard cells   185
================================  =========

On the installed kit sign-off read -0.329 ns for the same database, so the 12% of wire
capacitance costs the slow corner about 0.25 ns before any cell is swapped. The flow and its
repairs already leave out the banned cells, so only the 185 NOR4 cells that synthesis
mapped need replacing, 0.28% of the standard cells.

The same script with ``KIT=installed`` (``build/eco_start_installed``) gave setup -0.329 ns
at slow and hold +0.069 ns at fast, equal to sign-off's figures for this database, so its
extraction matches sign-off's.

The derivation was seen to fail once on a bad input: with ``sg13g2_nor4_1`` deleted from a
copy of the slow Liberty it printed
``derive_kit: sg13g2_stdcell_slow_1p08V_125C.lib: banned cell sg13g2_nor4_1 is missing`` and
exited 1, leaving no kit behind. The run's files were not kept in runs/.

Starting point of the frozen design that was signed off
-------------------------------------------------------

The ECO that is handed over starts from the final database of the third sign-off run
(clean_signoff.rst), not from the closure pass's. The same script, with ``KIT=updated`` and
``EXTRACTION=signoff``, timed that database on the updated kit. From
``build/eco_start/updated_signoff.txt``::

   setup at slow WNS  -0.046 ns  TNS    -0.197 ns
   hold  at fast WNS   0.078 ns  TNS     0.000 ns
   hold  at slow WNS   0.109 ns  TNS     0.000 ns
   setup at fast WNS   3.259 ns  TNS     0.000 ns
   failing endpoints, either corner: setup 9, hold 0

================================  =========
Banned master                     Instances
================================  =========
sg13g2_mux4_1                     0
sg13g2_nor4_1                     181
sg13g2_nor4_2                     13
sg13g2_dlygate4sd1_1              0
sg13g2_dlygate4sd2_1              0
total, of 67,055 standard cells   194
================================  =========

On the installed kit sign-off read +0.174 ns for this database, so the updated kit's wires
cost the slow corner 0.22 ns here before any cell is swapped. The worst path ends at
``u_intake.history_word[1][4]``. The ECO's own record (eco_signoff.rst) continues from here.
