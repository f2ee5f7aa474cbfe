import hashlib
import struct
import sys

# The stream writer stamps the library and every cell with the time of writing. Those dates are
# zeroed before a GDS is hashed, so that a rebuilt GDS compares equal to the released one.
DATED = {0x0102, 0x0502}
END_LIBRARY = 0x0400


def gds_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    view = memoryview(data)
    position = 0
    start = 0
    kind = None
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"truncated record header at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"bad record length {length} at byte {position}")
        if kind in DATED:
            sha.update(view[start:position + 4])
            sha.update(bytes(length - 4))
            start = position + length
        position += length
        if kind == END_LIBRARY:
            break
    if kind != END_LIBRARY:
        raise ValueError("no end of library record")
    sha.update(view[start:position])
    return sha.hexdigest()


def file_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main(listing):
    failed = 0
    checked = 0
    with open(listing) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("file", "gds"):
                print(f"FAIL unparsed line: {line.rstrip()}")
                failed += 1
                continue
            expected, kind, path = fields
            try:
                actual = gds_digest(path) if kind == "gds" else file_digest(path)
            except (OSError, ValueError) as error:
                print(f"FAIL {path}: {error}")
                failed += 1
                continue
            checked += 1
            if actual == expected:
                print(f"SAME {path}")
            else:
                print(f"FAIL {path}: {actual[:16]} differs from the release's {expected[:16]}")
                failed += 1
    if checked == 0:
        print("FAIL no file compared")
        return 1
    print(f"release compare: {checked} files compared, {failed} failed")
    return 1 if failed else 0


# rewrite the digests of a listing from the files as they are built now, comments kept
def write(listing):
    lines = []
    with open(listing) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                lines.append(line)
                continue
            expected, kind, path = line.split()
            actual = gds_digest(path) if kind == "gds" else file_digest(path)
            lines.append(f"{actual} {kind} {path}\n")
    with open(listing, "w") as stream:
        stream.writelines(lines)
    return 0


if __name__ == "__main__":
    if sys.argv[1] == "--write":
        sys.exit(write(sys.argv[2]))
    sys.exit(main(sys.argv[1]))
