"""The interrupt register and its flags and enables, one hclk edge at a time."""

from dataclasses import dataclass, replace

SLOT_DONE = 0x1
LAST_ERR = 0x2
IRQ_EN = 0x2
ERR_IRQ_EN = 0x4


@dataclass(frozen=True)
class Fabric:
    """STATUS flags, CTRL enables and ahb_irq as the register block holds them."""
    slot_done: bool = False
    last_err: bool = False
    irq_en: bool = False
    err_irq_en: bool = False
    irq: bool = False


def includes_byte0(offset, size):
    """Whether a write of 2**size bytes at this byte offset of a register covers its byte 0."""
    return offset == 0 if size == 0 else offset < 2 if size == 1 else True


def edge(state, done=False, error=False, status=None, ctrl=None, fabric_reset=False,
         err_irq_en=True):
    """State after one hclk edge.

    done and error are the events of a status transfer taken at the edge.
    status and ctrl are the data of a STATUS or CTRL write whose data phase
    ends at the edge and covers byte 0, or None. err_irq_en=False gives
    releases 1.1 to 1.3, which have no ERR_IRQ_EN.
    """
    if fabric_reset:
        return Fabric()
    cleared = status or 0

    # A new event wins over a W1C at the same edge
    slot_done = done or (state.slot_done and not cleared & SLOT_DONE)
    last_err = error or (state.last_err and not cleared & LAST_ERR)
    irq_en, err_en = state.irq_en, state.err_irq_en
    if ctrl is not None:
        irq_en = bool(ctrl & IRQ_EN)
        err_en = bool(ctrl & ERR_IRQ_EN) and err_irq_en

    # The register takes the values of this same edge
    irq = (slot_done and irq_en) or (last_err and err_en)
    return replace(state, slot_done=slot_done, last_err=last_err, irq_en=irq_en, err_irq_en=err_en,
                   irq=irq)


def play(edges, state=None):
    """ahb_irq after each edge of a list of keyword sets for edge()."""
    state = state or Fabric()
    levels = []
    for step in edges:
        state = edge(state, **step)
        levels.append(state.irq)
    return levels, state
