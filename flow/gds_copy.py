#!/usr/bin/env python3
"""Copy a GDS without its dates"""

import sys

# Record types whose payload is twelve 16-bit date fields
DATED_RECORDS = {0x0102, 0x0502}
DATES_LENGTH = 24


def undated(data):
    """Return the stream with the library's and each structure's dates zeroed"""
    out = bytearray(data)
    position = 0
    while position + 4 <= len(out):
        length = int.from_bytes(out[position:position + 2], "big")
        record = int.from_bytes(out[position + 2:position + 4], "big")
        if length < 4 or position + length > len(out):
            raise SystemExit(f"gds copy: bad record at byte {position} of {len(data)}")
        if record in DATED_RECORDS:
            if length - 4 != DATES_LENGTH:
                raise SystemExit(f"gds copy: record {record:04x} at byte {position} holds {length - 4} bytes, not {DATES_LENGTH}")
            out[position + 4:position + length] = bytes(DATES_LENGTH)
        position += length
        # ENDLIB ends the stream, and the rest is padding
        if record == 0x0400:
            return bytes(out)
    raise SystemExit("gds copy: the stream has no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: gds_copy.py SOURCE TARGET")
    source, target = sys.argv[1:]

    # Zero the dates, so that the copy changes only with the layout
    with open(source, "rb") as stream:
        content = undated(stream.read())

    # Leave an equal copy as it is, with its own date
    try:
        with open(target, "rb") as stream:
            if stream.read() == content:
                print(f"gds copy: {target} already holds this layout")
                return
    except FileNotFoundError:
        pass
    with open(target, "wb") as stream:
        stream.write(content)
    print(f"gds copy: wrote {target}, {len(content)} bytes, dates zeroed")


if __name__ == "__main__":
    main()
