# rme-host command-line tool
import argparse
import sys

from . import download, jobs
from .client import HostPort, HostPortError, HostPortTimeout
from .codec import CodecError
from .registers import IDENTIFICATION, LOCAL_REGISTERS, REGISTERS, RESET_DOMAINS
from .transport import TransportError

EXIT_DONE, EXIT_PAGES, EXIT_USAGE, EXIT_TRANSPORT, EXIT_PROTOCOL = 0, 1, 2, 3, 4

DEFAULT_URL = "ftdi://ftdi:232h/1"


class UsageError(Exception):
    pass


def say(text: str = "") -> None:
    print(text, flush=True)


def number(text: str) -> int:
    try:
        return int(text.replace("_", ""), 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not a number") from None


def mac_address(text: str) -> bytes:
    parts = text.replace("-", ":").split(":")
    if len(parts) != 6:
        raise argparse.ArgumentTypeError(f"'{text}' is not a MAC address")
    try:
        return bytes(int(part, 16) for part in parts)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not a MAC address") from None


class Transports:
    def __init__(self, args, connection=None):
        self.args = args
        self.stream, self.link = connection if connection else (None, None)
        self.shared = connection is not None
        self.port_timeout = args.port_timeout

    def open_sim(self):
        if self.stream is None:
            from .sim import connect
            self.stream, self.link = connect(self.args.sim)

    def port(self) -> HostPort:
        if self.shared:
            pass
        elif self.args.sim:
            self.open_sim()
        elif self.stream is None:
            from .transport import Ft232hStream
            url = self.args.usb or DEFAULT_URL
            try:
                self.stream = Ft232hStream(url)
            except TransportError:
                raise
            except Exception as error:
                raise TransportError(f"FT232H at {url}: {error}") from error
        return HostPort(self.stream, self.port_timeout)

    def frame_link(self):
        if self.shared:
            pass
        elif self.args.sim:
            self.open_sim()
        elif self.link is None:
            if not self.args.eth:
                raise UsageError("this command needs --eth IFACE or --sim DIR")
            from .transport import RawSocketLink
            self.link = RawSocketLink(self.args.eth)
        return self.link

    def close(self):
        if self.shared:
            return
        if self.args.finish and self.stream is not None and hasattr(self.stream, "finish"):
            say(self.stream.finish().rstrip())
        for transport in (self.stream, self.link):
            if transport is not None:
                transport.close()


def print_fields(value: int, register) -> None:
    for field in register.fields:
        if (field.msb, field.lsb) == (31, 0):
            continue
        bits = f"[{field.msb}]" if field.msb == field.lsb else f"[{field.msb}:{field.lsb}]"
        say(f"  {bits:<8} {field.extract(value):>6}  {field.text}")


def lookup(name: str, local: bool):
    table = LOCAL_REGISTERS if local else REGISTERS
    if name.upper() in table:
        register = table[name.upper()]
        return register, register.address
    try:
        address = int(name, 0)
    except ValueError:
        raise UsageError(f"unknown {'local ' if local else ''}register '{name}'") from None
    for register in table.values():
        if register.address == address:
            return register, address
    return None, address


def command_id(args, transports) -> int:
    port = transports.port()
    value = port.identify()
    say(f"host port identification 0x{value:08X}")
    if value != IDENTIFICATION:
        say(f"expected 0x{IDENTIFICATION:08X}")
        return EXIT_PROTOCOL
    core = port.read("ID")
    say(f"core ID 0x{core:08X}")
    if core != REGISTERS["ID"].reset:
        say(f"expected 0x{REGISTERS['ID'].reset:08X}")
        return EXIT_PROTOCOL
    return EXIT_DONE


def command_clocks(args, transports) -> int:
    port = transports.port()
    value = port.local_read("PORT_STATUS")
    say(f"PORT_STATUS 0x{value:08X}")
    corners = ["upper-left", "upper-right", "lower-left", "lower-right"]
    for bit, corner in enumerate(corners):
        say(f"  PLL {corner:<12} {'locked' if value >> bit & 1 else 'NOT LOCKED'}")
    say(f"  RXC              {'present' if value >> 4 & 1 else 'ABSENT'}, "
        f"{'running for 100 us' if value >> 5 & 1 else 'NOT RUNNING'}")
    say(f"  CLKOUT           {'present' if value >> 6 & 1 else 'ABSENT'}, "
        f"{'running' if value >> 7 & 1 else 'NOT RUNNING'}")
    held = [domain for bit, domain in enumerate(RESET_DOMAINS) if value >> (8 + bit) & 1]
    say(f"  held in reset    {', '.join(held) if held else 'none'}")
    return EXIT_DONE


def command_read(args, transports) -> int:
    register, address = lookup(args.register, args.local)
    port = transports.port()
    value = port.local_read(address) if args.local else port.read(address)
    if register is None:
        say(f"0x{address:04X} 0x{value:08X}")
    else:
        say(f"{register.name} 0x{value:08X}")
        print_fields(value, register)
    return EXIT_DONE


def command_write(args, transports) -> int:
    register, address = lookup(args.register, args.local)
    port = transports.port()
    if args.local:
        port.local_write(address, args.value)
    else:
        port.write(address, args.value)
    say(f"{register.name if register else f'0x{address:04X}'} <- 0x{args.value:08X}")
    return EXIT_DONE


def command_reset(args, transports) -> int:
    for domain in args.domains:
        if domain not in RESET_DOMAINS:
            raise UsageError(f"unknown domain '{domain}', use {', '.join(RESET_DOMAINS)}")
    port = transports.port()
    port.reset(args.domains)
    say(f"reset requested: {' '.join(args.domains)}")
    if "usb" in args.domains:
        say("host port resynchronized")
    return EXIT_DONE


def command_download(args, transports) -> int:
    if args.case_dir and (args.object or args.page):
        raise UsageError("give a case folder or --object and --page files, not both")
    if args.case_dir:
        frames = download.frames_from_case(args.case_dir)
    elif args.object or args.page:
        objects = [(number(n), number(a), path) for n, a, path in args.object or []]
        pages = [(number(a), path) for a, path in args.page or []]
        frames = download.frames_from_files(objects, pages)
    else:
        raise UsageError("give a case folder or --object and --page files")
    sender = download.Sender(transports.frame_link(), timeout=args.timeout)
    sender.log = say
    if args.engine_mac:
        sender.destination = args.engine_mac
    sender.open_session()
    refusals = sender.send(frames)
    for index, reason in refusals:
        say(f"refused: frame {index}, {frames[index].describe()}, reason {reason} "
            f"({download.REFUSAL_REASONS.get(reason, 'unknown')})")
    say(f"download done: {len(frames)} frames, {sender.frames_sent} sent, {sender.resends} resends, "
        f"{sender.replays} replay requests, {len(refusals)} refused")
    return EXIT_PAGES if refusals else EXIT_DONE


def command_print(args, transports) -> int:
    port = transports.port()
    sender = download.Sender(transports.frame_link())
    outcomes = jobs.print_case(port, sender, args.case_dir, timeout=args.timeout, log=say)
    printed = sum(outcome.kind == "printed" for outcome in outcomes)
    say(f"{printed} of {len(outcomes)} pages printed")
    return EXIT_DONE if outcomes and printed == len(outcomes) else EXIT_PAGES


def command_status(args, transports) -> int:
    port = transports.port()
    for name, value in jobs.status(port).items():
        say(f"{name:<18} 0x{value:08X}")
        if len(REGISTERS[name].fields) > 1:
            print_fields(value, REGISTERS[name])
    return EXIT_DONE


def command_events(args, transports) -> int:
    port = transports.port()
    bits = port.read("EVENTS")
    say(f"EVENTS 0x{bits:08X}")
    print_fields(bits, REGISTERS["EVENTS"])
    for code, arguments in jobs.events(port):
        name = download.EVENT_NAMES.get(code, f"event {code}")
        if code == download.EVENT_PAGE_DONE:
            number, flags, line = arguments
            if flags & 1:
                say(f"last page done: page {number} spoiled from line {line}, reason {flags >> 4}")
            else:
                say(f"last page done: page {number} printed")
        elif code == download.EVENT_PAGE_REFUSED:
            say(f"last refusal: page {arguments[0]}, outcome {arguments[1]} "
                f"({ {1: 'bad page', 2: 'over budget'}.get(arguments[1], 'unknown') })")
        elif code == download.EVENT_CORRUPT:
            say(f"last corrupt report: code {arguments[0]}, object {arguments[1]}, where 0x{arguments[2]:08X}")
        else:
            say(name)
    if args.clear:
        port.write("EVENTS", bits)
        say(f"cleared 0x{bits:08X}")
    return EXIT_DONE


def command_trace(args, transports) -> int:
    if args.arm_only and args.read_only:
        raise UsageError("give --arm-only or --read-only, not both")
    if not args.arm_only and not args.vcd:
        raise UsageError("--vcd FILE is needed unless --arm-only is given")
    port = transports.port()
    if not args.read_only:
        jobs.arm_trace(port, args.mask, args.value, args.post, force=args.force)
        say(f"trace armed: mask 0x{args.mask:09X}, value 0x{args.value:09X}, {args.post} samples after the trigger")
        if args.arm_only:
            return EXIT_DONE
    trace = jobs.read_trace(port, timeout=args.timeout)
    say(f"trace: {len(trace.samples)} samples, trigger at sample {trace.trigger_index}, "
        f"{'wrapped' if trace.wrapped else 'not wrapped'}")
    jobs.write_vcd(trace, args.vcd)
    say(f"trace: {args.vcd} written")
    return EXIT_DONE


def parser() -> argparse.ArgumentParser:
    top = argparse.ArgumentParser(prog="rme-host", description="Host tool of the band merge engine prototype.")
    where = top.add_mutually_exclusive_group()
    where.add_argument("--usb", metavar="URL", help=f"FT232H of the host port (default {DEFAULT_URL})")
    where.add_argument("--sim", metavar="DIR", help="both transports of a testbench in socket mode")
    top.add_argument("--eth", metavar="IFACE", help="network interface for downloads (raw socket, root)")
    top.add_argument("--port-timeout", type=float, default=0.1, metavar="S",
                     help="host port response time-out in seconds (default 0.1)")
    top.add_argument("--finish", action="store_true", help="with --sim, end the testbench run afterwards")
    commands = top.add_subparsers(dest="command", metavar="COMMAND", required=True)

    command = commands.add_parser("id", help="read both identification registers",
                                  description="Read the host port and core identification registers.")
    command.set_defaults(run=command_id)

    command = commands.add_parser("clocks", help="PLL lock, RXC and CLKOUT, domains in reset",
                                  description="Read and decode the host port status register.")
    command.set_defaults(run=command_clocks)

    command = commands.add_parser("read", help="read a register", description="Read one register by name or address.")
    command.add_argument("register", metavar="REG")
    command.add_argument("--local", action="store_true", help="a host port local register")
    command.set_defaults(run=command_read)

    command = commands.add_parser("write", help="write a register", description="Write one register by name or address.")
    command.add_argument("register", metavar="REG")
    command.add_argument("value", metavar="VALUE", type=number)
    command.add_argument("--local", action="store_true", help="a host port local register")
    command.set_defaults(run=command_write)

    command = commands.add_parser("reset", help="reset clock domains",
                                  description=f"Reset one or more domains: {', '.join(RESET_DOMAINS)}.")
    command.add_argument("domains", metavar="DOMAIN", nargs="+")
    command.set_defaults(run=command_reset)

    command = commands.add_parser("download", help="download a case or files",
                                  description="Download the objects and pages of a case folder (frames.bin) "
                                              "or of files, in a new session.")
    command.add_argument("case_dir", metavar="CASE_DIR", nargs="?")
    command.add_argument("--object", nargs=3, action="append", metavar=("NUMBER", "ADDRESS", "FILE"))
    command.add_argument("--page", nargs=2, action="append", metavar=("ADDRESS", "FILE"))
    command.add_argument("--engine-mac", type=mac_address, metavar="MAC",
                         help="engine MAC address (default 02:52:4d:45:00:01)")
    command.add_argument("--timeout", type=float, default=1.0, metavar="S",
                         help="give up after this long without an acknowledge (default 1)")
    command.set_defaults(run=command_download)

    command = commands.add_parser("print", help="download, queue and print a case",
                                  description="Download a case, queue its pages and wait until every page has "
                                              "ended, printed, spoiled or refused.")
    command.add_argument("case_dir", metavar="CASE_DIR")
    command.add_argument("--timeout", type=float, default=10.0, metavar="S",
                         help="report the pages left as waiting after this long without a page ending (default 10)")
    command.set_defaults(run=command_print)

    command = commands.add_parser("status", help="engine status registers", description="Read the status registers.")
    command.set_defaults(run=command_status)

    command = commands.add_parser("events", help="event bits and the last event of each kind",
                                  description="Read EVENTS and the registers of the last page, refusal and "
                                              "corrupt report.")
    command.add_argument("--clear", action="store_true", help="clear the bits that were read")
    command.set_defaults(run=command_events)

    command = commands.add_parser("trace", help="capture a trace and write a VCD",
                                  description="Arm trace capture, wait for the trigger and the samples after it, "
                                              "read all samples and write them as a VCD. With --arm-only the "
                                              "tool only arms, so that another command can run before "
                                              "trace --read-only reads the capture.")
    command.add_argument("--mask", type=number, default=0, metavar="M", help="trigger mask, 36 bits (default 0)")
    command.add_argument("--value", type=number, default=0, metavar="V", help="trigger value, 36 bits (default 0)")
    command.add_argument("--post", type=number, default=4096, metavar="N",
                         help="samples kept after the trigger, 0 to 8,191 (default 4,096)")
    command.add_argument("--vcd", metavar="FILE", help="VCD to write")
    command.add_argument("--force", action="store_true", help="force the trigger once armed")
    command.add_argument("--arm-only", action="store_true", help="arm and return")
    command.add_argument("--read-only", action="store_true", help="wait for done and read a capture armed before")
    command.add_argument("--timeout", type=float, default=1.0, metavar="S", help="wait for done (default 1)")
    command.set_defaults(run=command_trace)
    return top


def main(argv: list[str] | None = None, connection=None) -> int:
    # A caller that runs several commands on one testbench passes its own (stream, link).
    args = parser().parse_args(argv)
    transports = Transports(args, connection)
    try:
        return args.run(args, transports)
    except UsageError as error:
        print(f"rme-host: {error}", file=sys.stderr)
        return EXIT_USAGE
    except (CodecError, download.SessionError) as error:
        print(f"rme-host: protocol error: {error}", file=sys.stderr)
        return EXIT_PROTOCOL
    except (HostPortTimeout, HostPortError, download.DownloadTimeout, jobs.TraceTimeout, TransportError) as error:
        print(f"rme-host: {error}", file=sys.stderr)
        return EXIT_TRANSPORT
    except (FileNotFoundError, ValueError) as error:
        print(f"rme-host: {error}", file=sys.stderr)
        return EXIT_USAGE
    except OSError as error:
        print(f"rme-host: transport: {error}", file=sys.stderr)
        return EXIT_TRANSPORT
    finally:
        transports.close()
