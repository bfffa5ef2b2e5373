import re
import sys

path, port = sys.argv[1], sys.argv[2]
top = sys.argv[3] if len(sys.argv) > 3 else 'kingsnake_hbe'
text = open(path).read()

header = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f'remove_port: no module {top} in {path}')
ports = [name.strip() for name in header.group(1).split(',')]
if port not in ports:
    sys.exit(f'remove_port: {port} is no port of {top}')
ports.remove(port)
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]

# The net stays, as a wire, so that the cells that drove the port keep their load.
text, count = re.subn(r'\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                      r'wire\1' + port + ';', text, count=1)
if count != 1:
    sys.exit(f'remove_port: no output declaration of {port}')
open(path, 'w').write(text)
