# Port removal for the equivalence netlist
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

# Drop the port from the top module's header and make its declaration a wire
header_end = text.index(");")
header = text[:header_end]
header = re.sub(r",\s*\\?" + re.escape(port) + r"\b\s*(?=[,)]|$)", "", header)
header = re.sub(r"\(\s*\\?" + re.escape(port) + r"\b\s*,", "(", header)
body = text[header_end:]
body, count = re.subn(r"\boutput(\s+(?:wire\s+)?\[[^\]]+\]\s+)" + re.escape(port) + r"\s*;", r"wire\1" + port + ";", body, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port}")
sys.stdout.write(header + body)
