import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

header_end = text.index(";")
header = text[:header_end]
opening = header.index("(")
ports = [name.strip() for name in header[opening + 1:header.rindex(")")].split(",")]
if port not in ports:
    sys.exit(f"{source} has no port {port}")
ports.remove(port)
header = header[:opening] + "(" + ",\n    ".join(ports) + ")"

body = text[header_end:]
body = re.sub(rf"^\s*output\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;\n", "", body, flags=re.M)
body = re.sub(rf"^\s*assign\s+{re.escape(port)}(\[\d+\])?\s*=.*;\n", "", body, flags=re.M)
body = re.sub(rf"\.\w+\({re.escape(port)}(\[\d+\])?\)", lambda match: match.group(0).split("(")[0] + "()", body)
open(target, "w").write(header + body)
