..  ==========================================================================
..  README.rst
..  ECO files of Thornaby-RTB
..  ==========================================================================

=========
ECO files
=========

Changes after release 1.0 are made as ECOs on the released layout, with the
released sources left as they are.

=========================  =================================================================
File                       Content
=========================  =================================================================
``eco1.patch``             ECO 1: the changes to the released RTL, reference model, vector
                           files, bench and design description, for ``patch -p1`` in a copy
                           of the released files (``make eco-src``)
``eco2.patch``             release 1.4: the REJ change of the decoder, reference model, vector
                           files, main testbench and design description, for ``patch -p1``
                           in a copy of ECO 1's patched files (``make eco2-src``)
``rtb64.patch``            release 1.5: every width that follows the slot count derived from
                           ``SLOTS``, the 64 x 64 macro wrapper and its model, the store's
                           choice of wrapper, and the main, counters and REJ benches with
                           ``SLOTS`` as a parameter and one random stream per process, for
                           ``patch -p1`` in a copy of release 1.4's patched files with the
                           released counters and REJ benches (``make rtb64-src``)
``release_1.0.sha256``     the checksum of the release 1.0 layout (``build/rtb/6_final.def``),
                           written by ``sha256sum`` from the rebuild of run 019, whose
                           generated documents equal those of run 017; ``make
                           release-1.0-check`` compares each rebuild with it
``release_1.1.sha256``     the checksum of the release 1.1 layout (``build/eco1/6_final.def``),
                           written by ``sha256sum`` from a rebuild equal to that of run 019
                           (11bca64f); ``make release-1.1-check`` compares each rebuild with
                           it
``release_1.2.sha256``     the checksum of the release 1.2 layout (``build/fast/6_final.def``),
                           written by ``sha256sum`` from the layout of run 022 (b8a570e3),
                           which equals that of run 021; ``make release-1.2-check`` compares
                           each rebuild with it
``release_1.3.sha256``     the checksum of the release 1.3 layout (``build/spare/6_final.def``),
                           written by ``sha256sum`` from the layout of run 024 (3013fd0d),
                           which equals that of run 023; ``make release-1.3-check`` compares
                           each rebuild with it
``release_1.4.sha256``     the checksum of the release 1.4 layout (``build/eco2/6_final.def``),
                           written by ``sha256sum`` from the layout of run 025 (f506ac84),
                           which equals that of run 026; ``make release-1.4-check`` compares
                           each rebuild with it
``release_1.5.sha256``     the checksum of the release 1.5 layout (``build/rtb64/6_final.def``),
                           written by ``sha256sum`` from the layout of run 027 (f3eb8571),
                           which the release run 028 rebuilt byte for byte; ``make
                           release-1.5-check`` compares each rebuild with it
=========================  =================================================================

The ECO's stages, its sign-off configuration and its records are described
in the specification, section 17, and in the run records 018 and 019.
Release 1.2, the 1.25 GHz grade, builds the same patched copy from
synthesis on (specification, section 18). Release 1.3 lays out the grade's
synthesized netlist anew with a reserve of spare cells (specification,
section 19). Release 1.4 applies ``eco2.patch``
after ECO 1's and rewires release 1.3's layout by a metal-only change
(specification, section 20).
