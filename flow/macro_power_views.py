"""Writes run-time copies of the macros' Liberty views with no power of their own.

The requirements count each macro's power for IR analysis as a fixed figure
(the limits' macro_mw). The kit's views also carry placeholder internal and
leakage power, which sign-off would add on top. These copies keep every
timing table and drop only the power, for the IR reading under the
requirements' macro power. They are written under build/ and never committed.
"""
import os
import re
import sys

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)

for macro in ("fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_32x46"):
    with open(os.path.join(kit, f"{macro}.lib")) as source:
        text = source.read()
    text = re.sub(r"(cell_leakage_power\s*:\s*)[\d.eE+-]+", r"\g<1>0.0", text)
    # every values row inside rise_power and fall_power groups
    text = re.sub(r"((?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)\)",
                  lambda match: match[1] + re.sub(r"[\d.eE+-]+", "0.0", match[2]) + ")", text)
    with open(os.path.join(out_dir, f"{macro}.lib"), "w") as target:
        target.write(text)
    print(f"wrote {out_dir}/{macro}.lib")
