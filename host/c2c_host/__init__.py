"""Host program of the chip-to-chip link boards: transport, protocol, register map and operations."""

from .board import Board, BoardError, MeterSample, rate
from .pattern import lane_pattern, mem_word
from .protocol import FramingError, NakError, Protocol, ProtocolError, ReplyTimeout, ResyncError
from .transport import ProgramTransport, SocketTransport, Transport, TransportError, open_transport


def connect(socket_path=None, tcp=None, program=None, name="board", reply_timeout_ns=None, poll_ns=None):
    """A Board on a new transport given in the command-line forms."""
    transport = open_transport(socket_path, tcp, program, reply_timeout_ns)
    return Board(Protocol(transport), name, poll_ns)
