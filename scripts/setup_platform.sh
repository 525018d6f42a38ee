#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# setup_platform.sh  ASAP7 run-time platform for the memory release
# -----------------------------------------------------------------------------
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:-build/platform/asap7}
withdrawn=fakeram7_64x256
stamp=$target_dir.stamp

[[ -d $source_dir ]] || { echo "setup_platform: no platform at $source_dir" >&2; exit 1; }

# Content digest
# The stamp holds a hash of every file of the installed platform and of this
# script, so a copy with new dates but the same content is not redone.
digest=$( {
    (cd "$source_dir" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum)
    sha256sum < "$0"
} | sha256sum | cut -d' ' -f1 )

if [[ -d $target_dir && -f $stamp && $(< "$stamp") == "$digest" ]]; then
    echo "setup_platform: $target_dir is up to date"
    exit 0
fi

# Fresh copy
rm -rf "$target_dir" "$stamp" "$target_dir.partial"
mkdir -p "$(dirname "$target_dir")"
cp -R "$source_dir" "$target_dir.partial"
chmod -R u+w "$target_dir.partial"

# Withdrawn macro views
find "$target_dir.partial" -name "*${withdrawn}*" -print -delete

# Withdrawn macro in generator lists
# An entry of a srams list may run over two lines, so whole JSON-like
# records are dropped up to their closing brace.
for config in $(grep -rl --include='*.cfg' "$withdrawn" "$target_dir.partial" || true); do
    python3 - "$config" "$withdrawn" <<'EOF'
import re, sys
path, name = sys.argv[1], sys.argv[2]
text = open(path).read()
pattern = re.compile(r'\s*\{[^{}]*"name"\s*:\s*"' + re.escape(name) + r'"[^{}]*\},?')
text, count = pattern.subn('', text)
text = re.sub(r',(\s*\])', r'\1', text)
open(path, 'w').write(text)
print(f"{path}: {count} entry removed")
EOF
done

# Remaining references
if grep -rIl "$withdrawn" "$target_dir.partial"; then
    echo "setup_platform: $withdrawn is still named in the files above" >&2
    exit 1
fi

mv "$target_dir.partial" "$target_dir"
echo "$digest" > "$stamp"
echo "setup_platform: $target_dir written without $withdrawn"
