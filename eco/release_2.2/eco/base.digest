# Written by eco/base_digest.py from release 2.1's routed DEF (build/flow/fill.def).
495ce1dcf251f971f150cece66b760e31b6e16c8d82a34bfb10213fa55f7fda6  fill.def
