#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires, for the equivalence check."""
import re
import sys

path, *ports = sys.argv[1:]
text = open(path).read()
head_end = text.index(');')
head, body = text[:head_end], text[head_end:]
for port in ports:
    head, count = re.subn(r'(\(|,)\s*%s\s*(?=,|$)' % re.escape(port), r'\1', head)
    if count != 1:
        sys.exit('%s: port %s not in the module header' % (path, port))
    body, count = re.subn(r'^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)' % re.escape(port), r'\1wire\2', body, flags=re.M)
    if count != 1:
        sys.exit('%s: no output declaration of %s' % (path, port))
head = re.sub(r',\s*$', '', head)
head = re.sub(r'\(\s*,', '(', head)
sys.stdout.write(head + body)
