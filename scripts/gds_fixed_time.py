# GDS with fixed time stamps

# Usage: klayout -zz -rd gds=FILE.gds -r scripts/gds_fixed_time.py
import klayout.db as db

# Read the whole layout before the file is written again in place
layout = db.Layout()
layout.read(gds)
print(f"gds_fixed_time: read {gds}, {layout.cells()} cells")

# Write zero dates in BGNLIB and BGNSTR, so that two builds of one layout give the same bytes
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(gds, options)
print(f"gds_fixed_time: wrote {gds} with zero time stamps")
