ECO patches
===========

This folder holds the patches of the next change to be made by an ECO on the routed layout of the current release, as unified diffs against the project's root (``rtl/``, ``tb/`` and ``design.json``). ``make eco-src`` applies them to a copy in ``build/eco/src`` and ``make eco`` makes the ECO (Layout flow document, section ECO).

It holds no patch now: release 1.2's patches, the move of a hand-back within its bank (review finding T6) and its bench cases, are folded into ``rtl/``, ``tb/`` and ``design.json`` for release 1.3, which builds every layer anew.
