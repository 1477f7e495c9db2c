#!/usr/bin/env python3
"""Read a dual-boot flash file back and check it against its two bitstreams.

We write each image again from its bitstream file as ecpmulti writes it and
compare the flash file with that byte for byte.
"""

import argparse
import json
import os
import shutil
import sys

FLASH_SIZE = 16 * 1024 * 1024
GOLDEN_ADDRESS = 0x400000
JUMP_ADDRESS = FLASH_SIZE - 256
LEAD_IN = 256
DEVICE = "LFE5U-85F"
MULTIBOOT = 1 << 20

PREAMBLE = b"\xff\xff\xbd\xb3"
DUMMY = 0xFF
RESET_CRC = 0x3B
VERIFY_ID = 0xE2
CONTROL0 = 0x22
INIT_ADDRESS = 0x46
FRAMES = 0x82
FRAMES_COMPRESSED = 0xB8
COMPRESSION_DICTIONARY = 0x02
USERCODE = 0xC2
EBR_ADDRESS = 0xF6
EBR_WRITE = 0xB2
PROGRAM_DONE = 0x5E
JUMP = 0x7E
SPI_MODE = 0x79
SLOW_READ = 0x03

EBR_FRAMES = 256
EBR_FRAME_BYTES = 9


class ParseError(Exception):
    pass


class LayoutError(Exception):
    pass


def crc_table():
    table = []
    for index in range(256):
        value = index << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x8005) if value & 0x8000 else value << 1
        table.append(value & 0xFFFF)
    return table


CRC_TABLE = crc_table()


def crc16(data, value=0):
    for byte in data:
        value = ((value << 8) & 0xFFFF) ^ CRC_TABLE[((value >> 8) ^ byte) & 0xFF]
    return value


# device database

def database_folder(option):
    if option:
        return option
    tool = shutil.which("ecpmulti")
    if not tool:
        raise ParseError("ecpmulti not found on PATH, give the Trellis database with --db")
    return os.path.join(os.path.dirname(os.path.realpath(tool)), "..", "share", "trellis", "database")


class Device:
    def __init__(self, folder):
        try:
            with open(os.path.join(folder, "devices.json")) as stream:
                info = json.load(stream)["families"]["ECP5"]["devices"][DEVICE]
            with open(os.path.join(folder, "ECP5", DEVICE, "tilegrid.json")) as stream:
                tiles = [tile for tile in json.load(stream).values() if tile["type"] == "EFB1_PICB1"]
            with open(os.path.join(folder, "ECP5", "tiledata", "EFB1_PICB1", "bits.db")) as stream:
                lines = stream.read().splitlines()
        except (OSError, KeyError, ValueError) as error:
            raise ParseError(f"Trellis database at {folder}: {error}")
        self.idcode = int(info["idcode"], 16)
        self.frame_count = info["frames"]
        bits = info["bits_per_frame"]
        self.pad_after = info["pad_bits_after_frame"]
        self.frame_bytes = (bits + self.pad_after + info["pad_bits_before_frame"]) // 8
        if len(tiles) != 1:
            raise ParseError(f"Trellis database: {len(tiles)} EFB1_PICB1 tiles for {DEVICE}")
        heading = ".config BOOTADDR 00000000"
        if heading not in lines:
            raise ParseError("Trellis database: no BOOTADDR word in EFB1_PICB1")
        start = lines.index(heading) + 1
        # bit k of the word holds address bit 16 + k
        self.boot_bits = []
        for line in lines[start:start + 8]:
            if not line.startswith("F"):
                raise ParseError(f"Trellis database: unexpected BOOTADDR bit {line!r}")
            try:
                frame, bit = (int(field) for field in line[1:].split("B"))
            except ValueError:
                raise ParseError(f"Trellis database: unexpected BOOTADDR bit {line!r}")
            self.boot_bits.append((tiles[0]["start_frame"] + frame, tiles[0]["start_bit"] + bit))

    def boot_position(self, k):
        frame, bit = self.boot_bits[k]
        offset = bit + self.pad_after
        return self.frame_count - 1 - frame, self.frame_bytes - 1 - offset // 8, offset % 8


# bitstream reading

class Reader:
    def __init__(self, data, name):
        self.data = data
        self.name = name
        self.position = 0
        self.crc = 0

    def fail(self, text):
        raise ParseError(f"{self.name}: {text} at byte 0x{self.position:x}")

    def take(self, count, crc=True):
        if self.position + count > len(self.data):
            self.fail("bitstream ends early")
        chunk = self.data[self.position:self.position + count]
        self.position += count
        if crc:
            self.crc = crc16(chunk, self.crc)
        return chunk

    def word(self):
        return int.from_bytes(self.take(4), "big")

    def check_crc(self):
        value = self.crc
        stored = int.from_bytes(self.take(2, crc=False), "big")
        if stored != value:
            self.fail(f"CRC 0x{stored:04x} stored, 0x{value:04x} computed")
        self.crc = 0


def expand(reader, count, dictionary):
    """Undo the bitstream compression of one frame."""
    out = bytearray()
    buffer = 0
    left = 0

    def bits(n):
        nonlocal buffer, left
        while left < n:
            buffer = (buffer << 8) | reader.take(1)[0]
            left += 8
        left -= n
        return (buffer >> left) & ((1 << n) - 1)

    while len(out) < count:
        if bits(1) == 0:
            out.append(0)
        elif bits(1) == 1:
            out.append(bits(8))
        elif bits(1) == 1:
            out.append(dictionary[bits(3)])
        else:
            out.append(1 << bits(3))
    return bytes(out)


def parse(data, name, device):
    """Return the configuration of a bitstream as a dict."""
    if data[:2] != b"\xff\x00":
        raise ParseError(f"{name}: no bitstream header")
    end = data.find(b"\xff", 2)
    if end < 0:
        raise ParseError(f"{name}: header never ends")
    config = {"metadata": data[2:end], "ebr": {}, "compressed": False, "usercode": 0}
    reader = Reader(data, name)
    reader.position = end + 1
    if data[reader.position:reader.position + 4] != PREAMBLE:
        reader.fail("no preamble")
    reader.position += 4
    dictionary = None
    block = None
    done = False
    while reader.position < len(data):
        command = data[reader.position]
        if command == DUMMY:
            reader.position += 1
            continue
        if done:
            reader.fail(f"command 0x{command:02x} after program done")
        reader.take(1)
        if command == RESET_CRC:
            reader.take(3)
            reader.crc = 0
        elif command == VERIFY_ID:
            reader.take(3)
            config["idcode"] = reader.word()
            if config["idcode"] != device.idcode:
                reader.fail(f"IDCODE 0x{config['idcode']:08x} is not that of {DEVICE} (0x{device.idcode:08x})")
        elif command == CONTROL0:
            reader.take(3)
            config["control0"] = reader.word()
        elif command == INIT_ADDRESS:
            reader.take(3)
        elif command == COMPRESSION_DICTIONARY:
            check = reader.take(3)[0] & 0x80
            dictionary = list(reader.take(8))[::-1]
            if check:
                reader.check_crc()
        elif command in (FRAMES, FRAMES_COMPRESSED):
            if "idcode" not in config:
                reader.fail("frames before the IDCODE")
            compressed = command == FRAMES_COMPRESSED
            if compressed and dictionary is None:
                reader.fail("compressed frames without a dictionary")
            options, high, low = reader.take(3)
            count = (high << 8) | low
            if count != device.frame_count:
                reader.fail(f"{count} frames, {device.frame_count} expected")
            each = bool(options & 0x80) and not options & 0x40
            last = bool(options & 0x80)
            padding = options & 0x0F
            size = device.frame_bytes
            if compressed:
                size += 7 - (size - 1) % 8
            frames = []
            for index in range(count):
                if compressed:
                    frame = expand(reader, size, dictionary)
                else:
                    frame = reader.take(size)
                # compression pads a frame to whole 64-bit words at its start
                frames.append(frame[size - device.frame_bytes:])
                if each or (last and index == count - 1):
                    reader.check_crc()
                reader.take(padding)
            config["frames"] = frames
            config["compressed"] = compressed
        elif command == USERCODE:
            check = reader.take(3)[0] & 0x80
            config["usercode"] = reader.word()
            if check:
                reader.check_crc()
        elif command == EBR_ADDRESS:
            reader.take(3)
            address = reader.word()
            block = (address >> 11) & 0x3FF
            row = (address & 0x7FF) // 8
            config["ebr"].setdefault(block, bytearray(EBR_FRAMES * EBR_FRAME_BYTES))
        elif command == EBR_WRITE:
            if block is None:
                reader.fail("block RAM data without an address")
            options, high, low = reader.take(3)
            for _ in range((high << 8) | low):
                if row == EBR_FRAMES:
                    block += 1
                    row = 0
                    config["ebr"].setdefault(block, bytearray(EBR_FRAMES * EBR_FRAME_BYTES))
                config["ebr"][block][row * EBR_FRAME_BYTES:(row + 1) * EBR_FRAME_BYTES] = reader.take(EBR_FRAME_BYTES)
                row += 1
            reader.check_crc()
        elif command == PROGRAM_DONE:
            reader.take(3)
            done = True
        elif command == SPI_MODE:
            reader.position -= 1
            reader.fail("SPI mode command, which ecpmulti drops (pack without --spimode)")
        else:
            reader.position -= 1
            reader.fail(f"unknown command 0x{command:02x}")
    for key in ("idcode", "control0", "frames"):
        if key not in config:
            raise ParseError(f"{name}: no {key} in the bitstream")
    if not done:
        raise ParseError(f"{name}: no program done command")
    return config


# image as ecpmulti writes it

class Writer:
    def __init__(self):
        self.data = bytearray()
        self.crc = 0

    def put(self, chunk):
        self.data += chunk
        self.crc = crc16(chunk, self.crc)

    def dummy(self, count):
        self.data += b"\xff" * count

    def command(self, opcode, word=None, options=b"\x00\x00\x00"):
        self.put(bytes([opcode]) + options)
        if word is not None:
            self.put(word.to_bytes(4, "big"))

    def insert_crc(self):
        self.data += self.crc.to_bytes(2, "big")
        self.crc = 0


def serialise(config):
    """Uncompressed bitstream in the layout that Trellis writes, with its .bit header."""
    out = Writer()
    out.data += b"\xff\x00" + config["metadata"] + b"\xff" + PREAMBLE
    out.dummy(4)
    out.command(RESET_CRC)
    out.crc = 0
    out.command(VERIFY_ID, config["idcode"])
    out.command(CONTROL0, config["control0"])
    out.command(INIT_ADDRESS)
    count = len(config["frames"])
    out.command(FRAMES, options=bytes([0x91, count >> 8, count & 0xFF]))
    for frame in config["frames"]:
        out.put(frame)
        out.insert_crc()
        out.put(b"\xff")
    out.dummy(12)
    out.command(USERCODE, config["usercode"], options=b"\x80\x00\x00")
    out.insert_crc()
    for block in sorted(config["ebr"]):
        out.command(EBR_ADDRESS, block << 11)
        out.command(EBR_WRITE, options=bytes([0xD0, EBR_FRAMES >> 8, EBR_FRAMES & 0xFF]))
        out.put(bytes(config["ebr"][block]))
        out.insert_crc()
    out.command(PROGRAM_DONE)
    out.dummy(4)
    return bytes(out.data)


def with_next_boot(config, device, address):
    result = dict(config)
    result["control0"] = config["control0"] | MULTIBOOT
    frames = list(config["frames"])
    for k in range(8):
        index, byte, bit = device.boot_position(k)
        frame = bytearray(frames[index])
        if (address >> (16 + k)) & 1:
            frame[byte] |= 1 << bit
        else:
            frame[byte] &= ~(1 << bit) & 0xFF
        frames[index] = bytes(frame)
    result["frames"] = frames
    return result


def next_boot(config, device):
    address = 0
    for k in range(8):
        index, byte, bit = device.boot_position(k)
        address |= ((config["frames"][index][byte] >> bit) & 1) << (16 + k)
    return address


def jump_sector(address):
    sector = (b"\xff" * 16 + PREAMBLE + b"\xff" * 4 + bytes([CONTROL0, 0, 0, 0, 0, 0, 0, 0])
              + bytes([JUMP, 0, 0, 0, SLOW_READ]) + address.to_bytes(3, "big") + b"\xff" * 18)
    return sector + b"\xff" * (256 - len(sector))


# checks

def differences(found, expected, base):
    wrong = [index for index in range(len(expected)) if found[index] != expected[index]]
    shown = ", ".join(f"0x{base + index:06x} (0x{found[index]:02x}, expected 0x{expected[index]:02x})"
                      for index in wrong[:4])
    return wrong, shown


def check_erased(flash, start, end, what):
    if start > end:
        raise LayoutError(f"{what}: the image before it runs to 0x{start:06x}, past 0x{end:06x}")
    region = flash[start:end]
    if region.count(0xFF) != len(region):
        first = next(index for index, byte in enumerate(region) if byte != 0xFF)
        raise LayoutError(f"{what}: byte 0x{start + first:06x} is 0x{region[first]:02x}, not erased")


def same_design(image, config, device):
    skip = {device.boot_position(k)[0] for k in range(8)}
    return all(image["frames"][index] == frame for index, frame in enumerate(config["frames"]) if index not in skip)


def check_image(flash, base, name, expected, other, device, next_address, report):
    start = base + LEAD_IN
    check_erased(flash, base, start, f"{name} lead-in")
    found = flash[start:start + len(expected)]
    if found != expected:
        wrong, shown = differences(found, expected, start)
        hint = ""
        try:
            if same_design(parse(found, name, device), other, device):
                hint = f" It holds the {other['name']} design."
        except ParseError:
            pass
        raise LayoutError(f"{name} image at 0x{base:06x}: {len(wrong)} bytes differ from the image that "
                          f"ecpmulti writes for it, first at {shown}.{hint}")

    # decode what landed, apart from the comparison above
    image = parse(found, f"{name} image in the flash file", device)
    if not image["control0"] & MULTIBOOT:
        raise LayoutError(f"{name} image: multi-boot flag clear in control register 0")
    if next_boot(image, device) != next_address:
        raise LayoutError(f"{name} image: next-boot address 0x{next_boot(image, device):06x}")
    report.append(f"{name} image: 0x{start:06x} .. 0x{start + len(expected) - 1:06x}, "
                  f"IDCODE 0x{image['idcode']:08x}, control register 0 0x{image['control0']:08x}, "
                  f"next boot 0x{next_address:06x}")
    return start + len(expected)


def changed_bytes(bitfile, config, expected):
    if config["compressed"]:
        return f"compressed ({len(bitfile)} bytes), written uncompressed ({len(expected)} bytes)"
    wrong, _ = differences(bitfile, expected, 0)
    return f"{len(wrong)} bytes changed at " + " ".join(f"0x{index:x}" for index in wrong)


def read(path, what):
    try:
        with open(path, "rb") as stream:
            return stream.read()
    except OSError as error:
        raise ParseError(f"{what} {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flash", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--primary", required=True)
    parser.add_argument("--db", help="Trellis database folder")
    args = parser.parse_args()

    images = {}
    try:
        device = Device(database_folder(args.db))
        for name, path, next_address in (("primary", args.primary, GOLDEN_ADDRESS), ("golden", args.golden, 0)):
            bitfile = read(path, f"{name} bitstream")
            config = parse(bitfile, path, device)
            config["name"] = name

            # the rebuild must give an uncompressed input back unchanged
            if not config["compressed"] and serialise(config) != bitfile:
                raise ParseError(f"{path}: bitstream layout not reproduced, check_flash cannot judge it")
            expected = serialise(with_next_boot(config, device, next_address))
            images[name] = (bitfile, config, expected, next_address)
        flash = read(args.flash, "flash file")
    except ParseError as error:
        print(f"check_flash: ERROR {error}")
        return 2

    report = []
    try:
        if len(flash) != FLASH_SIZE:
            raise LayoutError(f"flash file is {len(flash)} bytes, {FLASH_SIZE} expected")
        primary = images["primary"]
        golden = images["golden"]
        end = check_image(flash, 0, "primary", primary[2], golden[1], device, GOLDEN_ADDRESS, report)
        check_erased(flash, end, GOLDEN_ADDRESS, "gap after the primary image")
        end = check_image(flash, GOLDEN_ADDRESS, "golden", golden[2], primary[1], device, 0, report)
        check_erased(flash, end, JUMP_ADDRESS, "gap after the golden image")

        sector = flash[JUMP_ADDRESS:]
        if sector.count(0xFF) == len(sector):
            raise LayoutError(f"jump sector at 0x{JUMP_ADDRESS:06x} is erased, no jump to the golden image")
        jump = sector.find(bytes([JUMP, 0, 0, 0]))
        target = int.from_bytes(sector[jump + 5:jump + 8], "big") if jump >= 0 else None
        if target != GOLDEN_ADDRESS:
            where = "no jump command" if target is None else f"a jump to 0x{target:06x}"
            raise LayoutError(f"jump sector at 0x{JUMP_ADDRESS:06x} holds {where}, "
                              f"not a jump to 0x{GOLDEN_ADDRESS:06x}")
        if sector != jump_sector(GOLDEN_ADDRESS):
            wrong, shown = differences(sector, jump_sector(GOLDEN_ADDRESS), JUMP_ADDRESS)
            raise LayoutError(f"jump sector: {len(wrong)} bytes differ, first at {shown}")
        report.append(f"jump sector: 0x{JUMP_ADDRESS:06x}, jump to 0x{GOLDEN_ADDRESS:06x}")

        for name in ("primary", "golden"):
            bitfile, config, expected, _ = images[name]
            report.append(f"{name} bitstream file: {changed_bytes(bitfile, config, expected)}")
    except LayoutError as error:
        print(f"check_flash: FAIL {args.flash}: {error}")
        return 1
    except ParseError as error:
        print(f"check_flash: ERROR {args.flash}: {error}")
        return 2

    for line in report:
        print(f"check_flash: {line}")
    print(f"check_flash: {args.flash} holds the dual-boot layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
