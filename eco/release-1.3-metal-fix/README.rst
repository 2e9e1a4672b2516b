Metal-only fix of release 1.3
=============================

These scripts made release 1.3 as a change in metal only on release 1.2's base layers (sign-off runs 16
and 17, recorded in ``runs/2026-12-26-metal-fix.rst``). The fix did not close, and release 1.3 is built in
all layers, so nothing in the build or in CI runs them. They run as ``make fix``, ``make fix-map`` and
``make fix-reach`` at commit 88216dd, where ``fix.tcl`` and ``fix_patch.py`` lie in ``flow/`` and the
other scripts in ``scripts/``.
