# One cell moved in a copy of a GDS

import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# Move the first instance of the named master one site east
site = int(round(0.48 / layout.dbu))
for instance in top.each_inst():
    if instance.cell.name == master:
        before = instance.trans
        instance.transform(pya.Trans(pya.Vector(site, 0)))
        print(f"moved {master} from {before} to {instance.trans}")
        break
else:
    raise SystemExit(f"no instance of {master} in {top.name}")

layout.write(out)
print(f"wrote {out}")
