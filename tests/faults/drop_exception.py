"""deliberate test bug: drops the first removed cell from the ECO's frozen-layout exceptions."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r'\n  "_[^"]*",', text)
if not match:
    sys.exit("drop_exception: no removed cell in the exception list")
open(path, "w").write(text[:match.start()] + text[match.end():])
print(f"drop_exception: {match.group(0).strip()} removed from {path}")
