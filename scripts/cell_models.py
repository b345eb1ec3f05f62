import glob
import os
import re
import sys

# The kit models only the RVT cells. LVT and SLVT cells behave alike, so their models are
# copies under the other suffix, without a second copy of the shared primitives.
model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
files.append(os.path.join(model_dir, "empty.v"))

text = "".join(open(path).read() + "\n" for path in files)
cells = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)

with open(sys.argv[1], "w") as target:
    target.write(text)
    for flavor in ("L", "SL"):
        target.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavor, cells))
