# Copy of a GDS without its library and cell timestamps, so that a
# rebuilt layout gives the same bytes as the committed hand-off file.
# klayout -b -r scripts/handoff_gds.py -rd in_gds=IN -rd out_gds=OUT
import pya

layout = pya.Layout()
layout.read(in_gds)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_gds, options)
