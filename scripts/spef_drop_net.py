"""Copy of a SPEF without its first *D_NET block: a bad input for the flat timing check, whose net then
carries loads and no parasitics."""
import sys

text = open(sys.argv[1]).read()
start = text.find("\n*D_NET ")
end = text.find("\n*END\n", start)
if start < 0 or end < 0:
    sys.exit(f"spef_drop_net: no *D_NET block in {sys.argv[1]}")
sys.stdout.write(text[:start] + text[end + len("\n*END"):])
print(f"spef_drop_net: dropped {text[start + 1:text.find(chr(10), start + 1)]}", file=sys.stderr)
