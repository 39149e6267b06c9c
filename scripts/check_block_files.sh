#!/bin/sh
# Build files that one block's targets read: scripts/check_block_files.sh BLOCK TARGET...
#
# Runs make BLOCK=BLOCK TARGET... under strace and fails if any file of the other block's build
# folders is opened, looked up or run, or if nothing of the block's own folders was.
set -eu
block=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks-files-$block
mkdir -p "$out"

case $block in
  1.1.1)
    own='build/(flow|signoff)/'
    other='build/(flow|signoff|handoff|checks)-1\.2/' ;;
  1.2)
    own='build/(flow|signoff)-1\.2/'
    other='build/(flow|signoff|handoff|scan_shift|xcheck|model_check_fault)/' ;;
  *)
    echo "BLOCK FILES FAIL: no block $block"
    exit 1 ;;
esac

command -v strace > /dev/null || { echo "BLOCK FILES FAIL: strace is not installed"; exit 1; }
status=0
# --seccomp-bpf stops the traced tools only at the calls traced, so a whole sign-off run keeps its pace
strace -f -qq --seccomp-bpf -s 4096 -e trace=%file,%process -o "$out/trace" make -C "$root" BLOCK="$block" "$@" \
  > "$out/make.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  echo "BLOCK FILES FAIL: make BLOCK=$block $* stopped with status $status (see $out/make.log)"
  exit 1
fi

# Paths as the calls name them, through the build link or its target
target=$(readlink -f "$root/build")
sed -e "s|$target/|build/|g" "$out/trace" | grep -oE '"[^"]*"' | tr -d '"' | sort -u > "$out/paths"
grep -E "$other" "$out/paths" > "$out/foreign" || true
seen=$(grep -cE "$own" "$out/paths" || true)
if [ -s "$out/foreign" ]; then
  echo "BLOCK FILES FAIL: make BLOCK=$block $* reached $(wc -l < "$out/foreign") paths of the other block, first:"
  head -5 "$out/foreign"
  exit 1
fi
if [ "$seen" -eq 0 ]; then
  echo "BLOCK FILES FAIL: the trace names no file of block $block's own folders"
  exit 1
fi
echo "BLOCK FILES PASS: make BLOCK=$block $* named $seen paths of its own build folders and none of the other block's"
