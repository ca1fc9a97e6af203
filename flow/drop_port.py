import re
import sys

port, path = sys.argv[1], sys.argv[2]
text = open(path).read()
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?" + port + r"\s*;", lambda m: "wire " + (m.group(1) or "") + port + ";", text)
text = re.sub(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)",
              lambda m: m.group(1) + re.sub(r",?\s*\b" + port + r"\b\s*(?=[,)]|$)", "", m.group(2)) + m.group(3),
              text, count=1)
sys.stdout.write(text)
