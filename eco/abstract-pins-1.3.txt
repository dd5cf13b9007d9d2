# written by scripts/abstract_pins.py --write from the release 1.3 abstract (build/handoff-1.3/gctx.lef)
867 8eba8719f21e31f07185f4462fdf2954e7922455772557e3d9582e65dc0474c2
