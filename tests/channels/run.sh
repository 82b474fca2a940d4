#!/bin/sh
# Test of the channel check
set -e
here=$(dirname "$0")
check=$here/../../flow/check_channels.py
cases=$here/../cases/channels

echo "channels: good.def must pass"
python3 "$check" "$cases/good.def" "$cases/block.lef" --master tracker_part --max 12

echo "channels: bad.def must fail"
if python3 "$check" "$cases/bad.def" "$cases/block.lef" --master tracker_part --max 12; then
    echo "channels: FAIL, the check passed a channel of 12.1 um"
    exit 1
fi

echo "channels: an unknown partition cell must fail"
if python3 "$check" "$cases/good.def" "$cases/block.lef" --master other_block --max 12; then
    echo "channels: FAIL, the check passed without a partition outline"
    exit 1
fi
echo "channels: 3 passed, 0 failed"
