# Shared by the backprojector benches: tool check and fault planting
for tool in iverilog vvp python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

# plant_copy SOURCE COPY OLD NEW: COPY is SOURCE with its one OLD replaced by NEW
plant_copy() {
    python3 - "$@" <<'PY'
import sys
source, copy, old, new = sys.argv[1:5]
text = open(source).read()
if text.count(old) != 1:
    sys.exit("fault site found %d times" % text.count(old))
open(copy, "w").write(text.replace(old, new))
PY
}
