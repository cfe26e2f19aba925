import struct
import sys

DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
DATE_BYTES = 24


# The library and every structure carry the time they were written, twelve 16-bit fields each.
# Zero fields are read as no date.
def clear_dates(path):
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        offset = 0
        cleared = {name: 0 for name in DATED_RECORDS.values()}
        while offset < len(data):
            if offset + 4 > len(data):
                sys.exit(f"gds dates: {path} ends inside a record header at byte {offset}")
            length, record = struct.unpack_from(">HB", data, offset)
            if length < 4 or offset + length > len(data):
                sys.exit(f"gds dates: {path} has a record of length {length} at byte {offset}")
            if record in DATED_RECORDS:
                if length != 4 + DATE_BYTES:
                    sys.exit(f"gds dates: {DATED_RECORDS[record]} of length {length} at byte {offset}")
                data[offset + 4:offset + length] = bytes(DATE_BYTES)
                cleared[DATED_RECORDS[record]] += 1
            if record == 0x04:  # ENDLIB
                break
            offset += length
        if cleared["BGNLIB"] != 1 or record != 0x04:
            sys.exit(f"gds dates: {path} is not one whole library")
        stream.seek(0)
        stream.write(data)
    print(f"gds dates: cleared in {path}, 1 library and {cleared['BGNSTR']} structures")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: gds_dates.py LAYOUT.gds")
    clear_dates(sys.argv[1])
