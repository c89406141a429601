"""Drop the parameter list that Yosys writes on instances of the hardened channel.

OpenSTA's Verilog reader does not accept parameters on a cell instance, and the
channel is instantiated at its defaults.
"""
import re
import sys

path = sys.argv[1]
text = open(path).read()
stripped, count = re.subn(r"dpdcap_channel #\([^;]*?\) (u_channel_\d)", r"dpdcap_channel \1", text, flags=re.S)
if count != 4:
    sys.exit(f"{path}: expected 4 channel instances, found {count}")
open(path, "w").write(stripped)
