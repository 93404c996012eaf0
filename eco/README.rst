ECOs of earlier releases
========================

The current layout is built from the RTL and needs no ECO. We keep the scripts and
patches of the ECOs that earlier releases were built with, so that each can be read
and run again at its own commit. Nothing here is part of the build or of CI.

=============== ========= =========================================================
folder          commit    change
=============== ========= =========================================================
release_1_2     cc3ecc2   OUTPUT_CRC and OUTPUT_FRAMES, a functional ECO on release
                          1.1's routed database
release_1_4     17eb861   the output store's cut-line repair, metal-only on release
                          1.3's routed database
=============== ========= =========================================================

At its commit each file stands under its own name in eco/, except ``eco.mk`` and
``eco_checks.mk`` (in mk/), ``blondin_sr_eco.toml`` (in signoff/) and, for release
1.2, ``eco_picture.py`` (in scripts/). A checkout of the commit runs the ECO with the
make targets that its README names.
